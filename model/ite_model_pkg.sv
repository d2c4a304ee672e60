// ----------------------------------------------------------------------------
// ite_model_pkg.sv : reference model of tree, MAC and counters
// ----------------------------------------------------------------------------

package ite_model_pkg;

  import ite_pkg::*;

  typedef logic [511:0] line_t;
  typedef logic [26:0]  line_address_t;
  typedef logic [31:0]  memory_address_t;

  localparam int TOP_KEY = HOSTS;

  // ==========================================================================
  // GF(2^64) arithmetic and MAC
  // ==========================================================================
  function automatic logic [63:0] gf_multiply(logic [63:0] a, logic [63:0] b);
    /* verilator no_inline_task */
    logic [63:0] product;
    logic        carry;
    product = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      if (b[i]) begin
        product = product ^ a;
      end
      carry = a[63];
      a = a << 1;
      if (carry) begin
        a = a ^ MAC_POLY_LOW;
      end
    end
    return product;
  endfunction

  function automatic logic [63:0] horner_sum(line_t words, logic [63:0] key);
    /* verilator no_inline_task */
    logic [63:0] acc;
    acc = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      acc = gf_multiply(acc ^ words[64*i +: 64], key);
    end
    return acc;
  endfunction

  // Node words are the counters zero-extended, the MAC field takes no part
  function automatic line_t node_words(line_t node);
    /* verilator no_inline_task */
    line_t words;
    /* verilator unroll_disable */
    for (int j = 0; j < 8; j++) begin
      words[64*j +: 64] = {8'h00, node[56*j +: 56]};
    end
    return words;
  endfunction

  // ==========================================================================
  // Pad of the encryption engine model
  // ==========================================================================
  function automatic logic [63:0] mix64(logic [63:0] z);
    /* verilator no_inline_task */
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] pad_function(logic [63:0] engine_key, logic [55:0] counter,
                                               logic [31:0] address);
    /* verilator no_inline_task */
    logic [63:0] z;
    z = engine_key ^ mix64({8'h00, counter} + 64'h9E37_79B9_7F4A_7C15);
    z = mix64(z ^ ({32'h0, address} * 64'hC2B2_AE3D_27D4_EB4F));
    return z;
  endfunction

  // ==========================================================================
  // Node numbers and addresses
  // ==========================================================================
  function automatic logic [27:0] node_number(line_address_t line, int level);
    logic [27:0] wide;
    wide = {1'b0, line};
    return wide >> (3 * level + 3);
  endfunction

  function automatic memory_address_t node_address(int level, logic [27:0] number);
    return {1'b0, level[2:0], number};
  endfunction

  function automatic memory_address_t path_address(line_address_t line, int level);
    return node_address(level, node_number(line, level));
  endfunction

  function automatic memory_address_t data_address(line_address_t line);
    return {DATA_ADDRESS_KIND, 1'b0, line};
  endfunction

  function automatic int address_level(memory_address_t address);
    return int'(address[30:28]);
  endfunction

  // Owner of a node of L0 to L4, from the line address bits [16:15]
  function automatic int node_host(int level, logic [27:0] number);
    return int'(number >> (12 - 3 * level)) & 3;
  endfunction

  function automatic line_address_t host_line(line_address_t line, int host);
    line[16:15] = host[1:0];
    return line;
  endfunction

  function automatic line_address_t make_line(int l5_node, int child, int offset);
    line_address_t line;
    line = {l5_node[8:0], child[2:0], offset[14:0]};
    return line;
  endfunction

  // ==========================================================================
  // Engine state seen from the ports
  // ==========================================================================
  int          errors = 0;
  int          notes = 0;
  longint      core_cycle = 0;
  logic [63:0] engine_key;
  // Eight rows, one per slice and the top, and three unused. Verilator
  // mishandles a push to a queue in an array whose size is not a power of two.
  logic [63:0] key_list [8][$];
  bit          key_changing [8];
  logic [31:0] key_shadow;
  int          control_state;

  int unsigned   confirmed [line_address_t];
  int unsigned   issued    [line_address_t];
  line_t         line_data [line_address_t];
  line_address_t written_lines [HOSTS][$];

  int unsigned   node_writes [memory_address_t];
  longint        node_last_write [memory_address_t];
  longint        node_last_read  [memory_address_t];
  longint        tamper_read     [memory_address_t];

  function automatic void report_error(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %t cycle %0d: %s", $realtime, core_cycle, text);
    end
  endfunction

  function automatic void report_note(string text);
    notes++;
    $display("NOTE %t cycle %0d: %s", $realtime, core_cycle, text);
  endfunction

  function automatic logic [63:0] current_key(int index);
    return key_list[index][key_list[index].size() - 1];
  endfunction

  // Oldest key a MAC started from now may still use
  function automatic int key_floor(int index);
    int last;
    last = key_list[index].size() - 1;
    if (key_changing[index] && last > 0) begin
      return last - 1;
    end
    return last;
  endfunction

  function automatic void core_reset(logic [63:0] new_engine_key);
    engine_key = new_engine_key;
    /* verilator unroll_disable */
    for (int i = 0; i <= HOSTS; i++) begin
      key_list[i].delete();
      key_list[i].push_back(64'h0);
      key_changing[i] = 0;
    end
    key_shadow = '0;
    control_state = 0;
    confirmed.delete();
    issued.delete();
    line_data.delete();
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      written_lines[h].delete();
    end
    node_writes.delete();
    node_last_write.delete();
    node_last_read.delete();
    tamper_read.delete();
  endfunction

  function automatic int unsigned issued_count(line_address_t line);
    return issued.exists(line) ? issued[line] : 0;
  endfunction

  function automatic int unsigned confirmed_count(line_address_t line);
    return confirmed.exists(line) ? confirmed[line] : 0;
  endfunction

  // ==========================================================================
  // Expected MACs
  // ==========================================================================
  function automatic logic [63:0] line_mac(line_t line_words, line_address_t line,
                                           int unsigned counter, logic [63:0] key);
    return horner_sum(line_words, key) ^ pad_function(engine_key, 56'(counter), data_address(line));
  endfunction

  function automatic logic [63:0] node_mac(line_t node, memory_address_t address,
                                           int unsigned parent_counter, logic [63:0] key);
    return horner_sum(node_words(node), key) ^ pad_function(engine_key, 56'(parent_counter), address);
  endfunction

  // A line's MAC under any key from floor to the newest
  function automatic bit line_mac_matches(line_t line_words, line_address_t line, int unsigned counter,
                                          logic [63:0] mac, int host, int floor);
    /* verilator unroll_disable */
    for (int i = floor; i < key_list[host].size(); i++) begin
      if (line_mac(line_words, line, counter, key_list[host][i]) == mac) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit line_mac_differs(line_t line_words, line_address_t line, int unsigned counter,
                                          logic [63:0] mac, int host, int floor);
    /* verilator unroll_disable */
    for (int i = floor; i < key_list[host].size(); i++) begin
      if (line_mac(line_words, line, counter, key_list[host][i]) != mac) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Node checks at a DRAM write
  // ==========================================================================
  // The m-th write-back of a node since reset carries a MAC under parent
  // counter m, because every write-back raises the parent's counter by one.
  function automatic void check_node_write(memory_address_t address, line_t node, int key_index);
    int          level;
    int unsigned count;
    bit          match;
    logic [27:0] number;
    level = address_level(address);
    number = address[27:0];
    count = (node_writes.exists(address) ? node_writes[address] : 0) + 1;
    node_writes[address] = count;
    match = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < key_list[key_index].size(); i++) begin
      if (node_mac(node, address, count, key_list[key_index][i]) == node[511:448]) begin
        match = 1;
      end
    end
    if (!match) begin
      report_error($sformatf("node write L%0d 0x%0h: MAC 0x%016h is not the MAC under parent counter %0d (interface 1.3)",
                             level, number, node[511:448], count));
    end

    /* verilator unroll_disable */
    for (int j = 0; j < 8; j++) begin
      int unsigned counter;
      counter = int'(node[56*j +: 56]);
      if (level == 0) begin
        line_address_t line;
        line = {number[23:0], j[2:0]};
        if (counter < confirmed_count(line) || counter > issued_count(line)) begin
          report_error($sformatf("node write L0 0x%0h: counter %0d of line 0x%07h is %0d, UPDATEs answered %0d, sent %0d",
                                 number, j, line, counter, confirmed_count(line), issued_count(line)));
        end
      end
      else begin
        memory_address_t child;
        int unsigned     child_writes;
        child = node_address(level - 1, {number[24:0], j[2:0]});
        child_writes = node_writes.exists(child) ? node_writes[child] : 0;
        if (counter < child_writes) begin
          report_error($sformatf("node write L%0d 0x%0h: counter %0d is %0d below the %0d write-backs of its child",
                                 level, number, j, counter, child_writes));
        end
      end
    end
  endfunction

endpackage
