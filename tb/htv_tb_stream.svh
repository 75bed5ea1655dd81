// Data stream source, verdict scoreboard and port checks

localparam int EXPECT_FAIL = 0;
localparam int EXPECT_PASS = 1;

localparam int JOB_QUEUED = 0;
localparam int JOB_OPEN = 1;
localparam int JOB_SENT = 2;
localparam int JOB_DONE = 3;
localparam int JOB_CUT = 4;

localparam int JOB_SLOTS = 64;

typedef struct {
  int     tag;
  longint block;
  int     count;
  int     last_at;
  bit     first;
  int     verdict;
  bit     enable_race;
  bit     disabled;
  bit     early_reuse;
  bit     hit;
  longint not_before;
  int     state;
  int     sent;
  int     race_beats;
  longint first_cycle;
  longint verdict_cycle;
} job_t;

job_t         jobs [JOB_SLOTS];
logic [127:0] job_rows [JOB_SLOTS][256];
int           job_count = 0;

// per tag, the job whose verdict is outstanding, and a later block of the
// same tag whose first beat waits in the port for that verdict
int  tag_job [256];
int  tag_next_job [256];
int  verdicts_outstanding = 0;
bit  engine_on = 0;

// data lanes, read from LANES once the ring is out of reset
int  lanes = 0;

// first beats of busy tags taken into the port, and the beats taken since
typedef struct {
  int tag;
  int beats;
} held_beat_t;

held_beat_t held_beats [$];

longint cycle = 0;
int     rst_n_released = 0;
bit     port_checks_on = 0;

// source policy
int source_run = 32;
int source_first_run = 0;
int source_pace = 1;
longint source_idle_until = 0;
int source_gap_percent = 0;
int source_limit = 0;
int verdict_ready_percent = 100;
bit verdict_hold = 0;

int pending_jobs [$];
int open_jobs [$];
int source_current = 0;
int source_run_left = 0;
bit source_presenting = 0;
int present_job;
int present_beat;

// expected counters since the last core reset
longint passed = 0;
longint failed = 0;
longint stream_drops = 0;
longint lookups = 0;

// verdict port
bit     verdict_waiting = 0;
logic [7:0] verdict_last_tag;
logic   verdict_last_pass;
longint verdict_rise_cycle = 0;

// hit timing
longint hit_reference = -1;
longint hit_worst = -1;
longint hit_best = -1;
int     hit_count = 0;

function automatic int slot(int id);
  return id % JOB_SLOTS;
endfunction

class stream;

  // Create a job and decide its verdict from the tree. Count and last_at give
  // the beats sent and the 1-based beat that carries tlast (0 for none).
  static function automatic int new_job(longint block, int tag, int variant = 0, int count = 256, int last_at = 256);
    int id;
    int s;
    logic [255:0] entry;

    id = job_count;
    job_count++;
    s = slot(id);
    if (id >= JOB_SLOTS && jobs[s].state inside {JOB_QUEUED, JOB_OPEN, JOB_SENT}) begin
      fail("job table overflow");
    end
    jobs[s].tag = tag;
    jobs[s].block = block;
    jobs[s].count = count;
    jobs[s].last_at = last_at;
    jobs[s].first = 1;
    jobs[s].enable_race = 0;
    jobs[s].disabled = !engine_on;
    jobs[s].early_reuse = 0;
    jobs[s].hit = 0;
    jobs[s].not_before = 0;
    jobs[s].state = JOB_QUEUED;
    jobs[s].sent = 0;
    jobs[s].race_beats = 0;
    jobs[s].first_cycle = -1;
    jobs[s].verdict_cycle = -1;

    tree::make_block(block, variant);
    for (int row = 0; row < 256; row++) begin
      job_rows[s][row] = gen_rows[row];
    end

    jobs[s].verdict = EXPECT_FAIL;
    if (engine_on && last_at == 256 && count >= 256 && block < cfg_block_count && tree::leaf_entry(block, entry)) begin
      if (sha256::digest(cfg_salt, gen_rows) == entry) begin
        jobs[s].verdict = EXPECT_PASS;
      end
    end
    return id;
  endfunction

  // a job of beats with no first beat, as left over after a reset or stray
  static function automatic int new_fragment(int tag, int count);
    int id;

    id = stream::new_job(0, tag, 0, count, 0);
    jobs[slot(id)].first = 0;
    return id;
  endfunction

  static function automatic void queue_job(int id);
    pending_jobs.push_back(id);
  endfunction

  static function automatic bit tag_sending(int tag);
    foreach (open_jobs[i]) begin
      if (jobs[slot(open_jobs[i])].tag == tag) begin
        return 1;
      end
    end
    return 0;
  endfunction

  static function automatic bit can_open(int id);
    int s;

    s = slot(id);
    if (stream::tag_sending(jobs[s].tag) || cycle < jobs[s].not_before) begin
      return 0;
    end
    if (!jobs[s].first) begin
      return 1;
    end
    if (verdicts_outstanding >= source_limit) begin
      return 0;
    end
    return tag_job[jobs[s].tag] < 0 || (jobs[s].early_reuse && tag_next_job[jobs[s].tag] < 0);
  endfunction

  static function automatic int free_tag();
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int tag;
      tag = rand_range(0, 255);
      if (tag_job[tag] < 0 && !stream::tag_sending(tag)) begin
        foreach (pending_jobs[i]) begin
          if (jobs[slot(pending_jobs[i])].tag == tag) begin
            tag = -1;
            break;
          end
        end
        if (tag >= 0) begin
          return tag;
        end
      end
    end
    fail("no free tag");
    return 0;
  endfunction

  static function automatic bit beat_dropped(int s, int beat);
    int block_end;

    if (!jobs[s].first || jobs[s].state == JOB_CUT) begin
      return 1;
    end
    if (jobs[s].disabled) begin
      return beat > 0;
    end
    block_end = (jobs[s].last_at >= 1 && jobs[s].last_at < 256) ? jobs[s].last_at : 256;
    return beat >= block_end;
  endfunction

  static task automatic beat_taken();
    int s;
    int tag;

    s = slot(present_job);
    tag = jobs[s].tag;
    foreach (held_beats[i]) begin
      held_beats[i].beats++;
      if (held_beats[i].beats > 1) begin
        fail($sformatf("second beat taken after a first beat of tag %0d, which waits for the verdict of that tag",
                       held_beats[i].tag));
      end
    end
    if (present_beat == 0 && jobs[s].first && jobs[s].state != JOB_CUT) begin
      if (tag_job[tag] < 0) begin
        tag_job[tag] = present_job;
      end else if (tag_next_job[tag] < 0) begin
        held_beat_t held;
        held.tag = tag;
        held.beats = 0;
        held_beats.push_back(held);
        tag_next_job[tag] = present_job;
      end else begin
        fail($sformatf("third block opened on tag %0d", tag));
      end
      verdicts_outstanding++;
      jobs[s].first_cycle = cycle;
      if (!jobs[s].disabled && jobs[s].block < cfg_block_count) begin
        lookups++;
      end
    end
    if (jobs[s].enable_race && jobs[s].state != JOB_DONE && present_beat > 0) begin
      jobs[s].race_beats++;
    end else if (stream::beat_dropped(s, present_beat)) begin
      stream_drops++;
    end
    jobs[s].sent++;
    if (jobs[s].sent == jobs[s].count) begin
      if (jobs[s].state == JOB_OPEN) begin
        jobs[s].state = (jobs[s].verdict_cycle >= 0 || !jobs[s].first) ? JOB_DONE : JOB_SENT;
      end
      foreach (open_jobs[i]) begin
        if (open_jobs[i] == present_job) begin
          open_jobs.delete(i);
          if (source_current > i) begin
            source_current--;
          end
          if (source_current == i) begin
            source_run_left = 0;
          end
          break;
        end
      end
    end
    source_presenting = 0;
    source_idle_until = cycle + source_pace - 1;
  endtask

  static task automatic present(int id);
    int s;
    int beat;

    s = slot(id);
    beat = jobs[s].sent;
    source_presenting = 1;
    present_job = id;
    present_beat = beat;
    s_axis_tvalid_next = 1'b1;
    s_axis_tdata_next = job_rows[s][beat % 256];
    s_axis_tlast_next = jobs[s].last_at == beat + 1;
    s_axis_tuser_next = {jobs[s].first && beat == 0, 8'(jobs[s].tag), 32'(jobs[s].block)};
  endtask

  static task automatic source_clock();
    if (port_checks_on) begin
      if (!rst_n && s_axis_tready) begin
        fail("s_axis_tready high while rst_n is low");
      end
      if (source_presenting && s_axis_tvalid && s_axis_tready && rst_n) begin
        stream::beat_taken();
      end
    end

    if (!source_presenting) begin
      s_axis_tvalid_next = 1'b0;
      if (cycle >= source_idle_until && !chance(source_gap_percent)) begin
        if (pending_jobs.size() > 0 && (source_run_left <= 0 || open_jobs.size() == 0) && stream::can_open(pending_jobs[0])) begin
          int id;
          id = pending_jobs.pop_front();
          jobs[slot(id)].state = JOB_OPEN;
          open_jobs.push_back(id);
          source_current = open_jobs.size() - 1;
          source_run_left = source_first_run > 0 ? source_first_run : source_run;
        end
        if (open_jobs.size() > 0) begin
          if (source_run_left <= 0 || source_current >= open_jobs.size()) begin
            source_current = source_current + 1 >= open_jobs.size() ? 0 : source_current + 1;
            source_run_left = source_run;
          end
          stream::present(open_jobs[source_current]);
          source_run_left--;
        end
      end
    end
  endtask

  static task automatic verdict_taken(int tag, bit pass);
    int id;
    int s;

    id = tag_job[tag];
    if (id < 0) begin
      fail($sformatf("verdict for tag %0d, which has no block open", tag));
    end
    s = slot(id);
    // a first beat taken as the engine came up may have found it disabled
    if (jobs[s].enable_race && !pass) begin
      jobs[s].disabled = 1;
      jobs[s].verdict = EXPECT_FAIL;
      stream_drops += jobs[s].race_beats;
    end
    jobs[s].enable_race = 0;
    if ((jobs[s].verdict == EXPECT_PASS && !pass) || (jobs[s].verdict == EXPECT_FAIL && pass)) begin
      fail($sformatf("tag %0d block %0d verdict %0s, expected %0s", tag, jobs[s].block,
                     pass ? "pass" : "fail", pass ? "fail" : "pass"));
    end
    if (pass) begin
      passed++;
    end else begin
      failed++;
    end
    jobs[s].verdict_cycle = verdict_rise_cycle;
    if (jobs[s].state != JOB_CUT) begin
      jobs[s].state = jobs[s].sent == jobs[s].count ? JOB_DONE : JOB_OPEN;
    end
    tag_job[tag] = tag_next_job[tag];
    tag_next_job[tag] = -1;
    verdicts_outstanding--;
    for (int i = held_beats.size() - 1; i >= 0; i--) begin
      if (held_beats[i].tag == tag) begin
        held_beats.delete(i);
      end
    end

    if (jobs[s].hit && pass) begin
      longint duration;
      duration = jobs[s].verdict_cycle - jobs[s].first_cycle;
      if (hit_count == 0 || duration > hit_worst) begin
        hit_worst = duration;
      end
      if (hit_count == 0 || duration < hit_best) begin
        hit_best = duration;
      end
      hit_count++;
    end
  endtask

  static task automatic verdict_clock();
    if (port_checks_on) begin
      if (!rst_n && verdict_valid) begin
        fail("verdict_valid high while rst_n is low");
      end
      if (verdict_waiting && rst_n && (!verdict_valid || verdict_tag != verdict_last_tag ||
                                       verdict_pass != verdict_last_pass)) begin
        fail("verdict changed or withdrew before verdict_ready");
      end
      if (verdict_valid && !verdict_waiting) begin
        verdict_rise_cycle = cycle;
      end
      verdict_waiting = 0;
      if (verdict_valid && rst_n) begin
        if (verdict_ready) begin
          stream::verdict_taken(int'(verdict_tag), verdict_pass);
        end else begin
          verdict_waiting = 1;
          verdict_last_tag = verdict_tag;
          verdict_last_pass = verdict_pass;
        end
      end
    end

    verdict_ready_next = !verdict_hold && chance(verdict_ready_percent);
  endtask

  // A core reset drops every open block with no verdict. Blocks still being
  // sent go on as fragments when asked, and a first beat that is already on
  // the port is taken after the reset.
  static task automatic core_reset(bit fragments);
    for (int t = 0; t < 256; t++) begin
      if (tag_job[t] >= 0) begin
        jobs[slot(tag_job[t])].state = JOB_CUT;
        tag_job[t] = -1;
      end
      if (tag_next_job[t] >= 0) begin
        jobs[slot(tag_next_job[t])].state = JOB_CUT;
        tag_next_job[t] = -1;
      end
    end
    held_beats.delete();
    verdicts_outstanding = 0;
    foreach (open_jobs[i]) begin
      jobs[slot(open_jobs[i])].state = JOB_CUT;
    end
    if (source_presenting && present_beat == 0 && jobs[slot(present_job)].first) begin
      jobs[slot(present_job)].state = JOB_OPEN;
      jobs[slot(present_job)].enable_race = 1;
    end
    if (!fragments) begin
      for (int i = open_jobs.size() - 1; i >= 0; i--) begin
        if (jobs[slot(open_jobs[i])].state == JOB_CUT) begin
          if (source_presenting && present_job == open_jobs[i]) begin
            source_presenting = 0;
            s_axis_tvalid_next = 1'b0;
          end
          open_jobs.delete(i);
        end
      end
      source_current = 0;
      source_run_left = 0;
    end
    passed = 0;
    failed = 0;
    stream_drops = 0;
    lookups = 0;
    verdict_waiting = 0;
  endtask

  static task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait until every queued beat is sent and every verdict is back
  static task automatic wait_verdicts(int limit);
    longint deadline;

    deadline = cycle + limit;
    while (pending_jobs.size() > 0 || open_jobs.size() > 0 || verdicts_outstanding > 0 || source_presenting) begin
      if (cycle > deadline) begin
        fail($sformatf("%0d verdicts and %0d blocks still outstanding after %0d cycles",
                       verdicts_outstanding, pending_jobs.size() + open_jobs.size(), limit));
      end
      @(posedge clk);
    end
  endtask

  static task automatic wait_quiet(int limit);
    longint deadline;

    deadline = cycle + limit;
    stream::wait_verdicts(limit);
    while (dma::busy()) begin
      if (cycle > deadline) begin
        fail("page returns still outstanding");
      end
      @(posedge clk);
    end
  endtask

  static task automatic wait_job(int id, int limit);
    longint deadline;

    deadline = cycle + limit;
    while (jobs[slot(id)].state != JOB_DONE && jobs[slot(id)].verdict_cycle < 0) begin
      if (cycle > deadline) begin
        fail($sformatf("no verdict for tag %0d block %0d", jobs[slot(id)].tag, jobs[slot(id)].block));
      end
      @(posedge clk);
    end
  endtask

  static task automatic wait_all_sent(int limit);
    longint deadline;

    deadline = cycle + limit;
    while (pending_jobs.size() > 0 || open_jobs.size() > 0 || source_presenting) begin
      if (cycle > deadline) begin
        fail("blocks were not all sent");
      end
      @(posedge clk);
    end
  endtask

endclass
