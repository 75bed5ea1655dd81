// Random numbers, test blocks and the sparse hash tree

longint unsigned rng_state;

function automatic int unsigned rand32();
  rng_state ^= rng_state << 13;
  rng_state ^= rng_state >> 7;
  rng_state ^= rng_state << 17;
  return rng_state[31:0] ^ rng_state[63:32];
endfunction

function automatic int rand_range(int low, int high);
  return low + int'(rand32() % unsigned'(high - low + 1));
endfunction

function automatic bit chance(int percent);
  return rand_range(0, 99) < percent;
endfunction

function automatic logic [255:0] rand256();
  return {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
endfunction

logic [127:0] gen_rows [256];

// configuration as the core will use it
int           cfg_levels = 1;
longint       cfg_block_count = 128;
logic [255:0] cfg_salt;
logic [255:0] cfg_root;
logic [31:0]  cfg_base [6];

// tree pages by level and index
logic [127:0] tree_rows [longint];
bit           tree_page [longint];
longint       tree_blocks [$];

function automatic longint page_key(int level, longint index);
  return (longint'(level) << 40) | (index << 8);
endfunction

class tree;

  // block contents, the same generator as the reference model's
  static function automatic void block_rows(longint block, int variant, output logic [127:0] rows [256]);
    logic [31:0] state;
    logic [31:0] word [4];
    /* verilator no_inline_task */

    state = 32'(block) * 32'h9E3779B1 + 32'(variant) * 32'h7F4A7C15 + 32'h01234567;
    if (state == 0) begin
      state = 1;
    end
    for (int row = 0; row < 256; row++) begin
      for (int j = 0; j < 4; j++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        word[j] = state;
      end
      rows[row] = {word[0], word[1], word[2], word[3]};
    end
  endfunction

  static function automatic void make_block(longint block, int variant);
    tree::block_rows(block, variant, gen_rows);
  endfunction

  // rows of a page that is not part of the tree; stable for a page number
  static function automatic logic [127:0] filler_row(longint page, int row);
    logic [63:0] mix;

    mix = 64'(page) * 64'h9E3779B97F4A7C15 + 64'(row) * 64'hC2B2AE3D27D4EB4F + 64'h165667B19E3779F9;
    mix ^= mix >> 29;
    mix *= 64'hBF58476D1CE4E5B9;
    mix ^= mix >> 32;
    return {mix, ~mix ^ 64'(row)};
  endfunction

  static function automatic longint level_pages(int level);
    return longint'(1) << (7 * (cfg_levels - 1 - level));
  endfunction

  static function automatic longint page_number(int level, longint index);
    return longint'(32'(cfg_base[level] + 32'(index)));
  endfunction

  static task automatic new_page(int level, longint index);
    longint key;

    key = page_key(level, index);
    if (!tree_page.exists(key)) begin
      tree_page[key] = 1;
      for (int row = 0; row < 256; row++) begin
        tree_rows[key + row] = {rand32(), rand32(), rand32(), rand32()};
      end
    end
  endtask

  static task automatic set_entry(int level, longint index, int entry, logic [255:0] value);
    longint key;

    key = page_key(level, index);
    tree_rows[key + 2 * entry] = value[255:128];
    tree_rows[key + 2 * entry + 1] = value[127:0];
  endtask

  static function automatic logic [255:0] entry_value(int level, longint index, int entry);
    longint key;

    key = page_key(level, index);
    return {tree_rows[key + 2 * entry], tree_rows[key + 2 * entry + 1]};
  endfunction

  static function automatic logic [255:0] digest_block(longint block, int variant);
    tree::make_block(block, variant);
    return sha256::digest(cfg_salt, gen_rows);
  endfunction

  static function automatic logic [255:0] digest_page(int level, longint index);
    longint key;

    key = page_key(level, index);
    for (int row = 0; row < 256; row++) begin
      hash_rows[row] = tree_rows[key + row];
    end
    return sha256::digest_rows(cfg_salt);
  endfunction

  // Build the pages on the paths of tree_blocks under cfg_salt and cfg_levels,
  // and set cfg_root. Entries off those paths stay random.
  static task automatic build_tree();
    longint pages [$];
    longint parents [$];
    bit     seen [longint];

    tree_rows.delete();
    tree_page.delete();

    foreach (tree_blocks[i]) begin
      tree::new_page(0, tree_blocks[i] >> 7);
      tree::set_entry(0, tree_blocks[i] >> 7, int'(tree_blocks[i] & 127), tree::digest_block(tree_blocks[i], 0));
      if (!seen.exists(tree_blocks[i] >> 7)) begin
        seen[tree_blocks[i] >> 7] = 1;
        pages.push_back(tree_blocks[i] >> 7);
      end
    end

    for (int level = 0; level < cfg_levels - 1; level++) begin
      seen.delete();
      parents.delete();
      foreach (pages[i]) begin
        tree::new_page(level + 1, pages[i] >> 7);
        tree::set_entry(level + 1, pages[i] >> 7, int'(pages[i] & 127), tree::digest_page(level, pages[i]));
        if (!seen.exists(pages[i] >> 7)) begin
          seen[pages[i] >> 7] = 1;
          parents.push_back(pages[i] >> 7);
        end
      end
      pages = parents;
    end

    cfg_root = tree::digest_page(cfg_levels - 1, 0);
  endtask

  // the leaf entry that a block is checked against, if its leaf page is real
  static function automatic bit leaf_entry(longint block, output logic [255:0] value);
    if (!tree_page.exists(page_key(0, block >> 7))) begin
      return 0;
    end
    value = tree::entry_value(0, block >> 7, int'(block & 127));
    return 1;
  endfunction

  // random level bases with disjoint page ranges
  static task automatic random_bases();
    for (int level = 0; level < 6; level++) begin
      cfg_base[level] = 32'(level) * 32'h0400_0000 + (rand32() & 32'h01FF_FFFF);
    end
  endtask

endclass
