// Ports of linnet_htv, named as the block names them

logic         clk;
logic         rst_n;
logic         ring_clk;
logic         ring_rst_n;

logic         s_axis_tvalid = 0;
logic         s_axis_tready;
logic [127:0] s_axis_tdata = 0;
logic         s_axis_tlast = 0;
logic [40:0]  s_axis_tuser = 0;

logic         verdict_valid;
logic         verdict_ready = 0;
logic [7:0]   verdict_tag;
logic         verdict_pass;

logic         preq_valid;
logic         preq_ready = 0;
logic [2:0]   preq_buf;
logic [31:0]  preq_page;

logic         pret_valid = 0;
logic         pret_ready;
logic [2:0]   pret_buf = 0;
logic [7:0]   pret_beat = 0;
logic [127:0] pret_data = 0;

logic         ring_in_valid = 0;
logic [31:0]  ring_in_data = 0;
logic         ring_out_valid;
logic [31:0]  ring_out_data;

logic         scan_en;
logic         test_mode;
logic [15:0]  scan_in;
logic [15:0]  scan_out;
