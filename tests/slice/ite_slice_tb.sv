// ----------------------------------------------------------------------------
// ite_slice_tb.sv : unit testbench of the slice partition
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ite_slice_tb;

  import ite_pkg::*;

  localparam logic [1:0]  HOST = 2'd2;
  localparam logic [63:0] KEY  = 64'h3C6E_F372_FE94_F82B;

  // ==========================================================================
  // Clock, reset and watchdog
  // ==========================================================================
  real    period_ns = 1.176;
  logic   clk_core  = 1'b0;
  logic   rst_core_n = 1'b0;
  longint cycle     = 0;
  longint last_progress = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle - last_progress > 40000) begin
      $display("watchdog: no progress since cycle %0d", last_progress);
      $display("BENCH FAIL");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [63:0]  host_req_header = '0;
  logic [255:0] host_req_data = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b1;
  logic [63:0]  host_rsp_header;
  logic [255:0] host_rsp_data;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b1;
  logic [63:0]  mem_req_header;
  logic [255:0] mem_req_data;
  logic         mem_rsp_valid = 1'b0;
  logic [63:0]  mem_rsp_header = '0;
  logic [255:0] mem_rsp_data = '0;
  logic         crypto_req_valid;
  logic         crypto_req_ready = 1'b1;
  logic [55:0]  crypto_req_counter;
  logic [31:0]  crypto_req_address;
  logic         crypto_rsp_valid = 1'b0;
  logic [63:0]  crypto_rsp_pad = '0;
  logic         lock_req_valid;
  logic         lock_req_increment;
  logic [8:0]   lock_req_node;
  logic [2:0]   lock_req_child;
  logic         lock_grant = 1'b0;
  logic         lock_done_valid = 1'b0;
  logic [8:0]   lock_done_node = '0;
  logic [2:0]   lock_done_child = '0;
  logic [55:0]  lock_done_counter = '0;
  logic [3:0]   lock_done_count = '0;
  logic         cfg_enable = 1'b1;
  logic [3:0]   scan_out;

  ite_slice dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_header    (host_req_header),
    .host_req_data      (host_req_data),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_ready     (host_rsp_ready),
    .host_rsp_header    (host_rsp_header),
    .host_rsp_data      (host_rsp_data),
    .mem_req_valid      (mem_req_valid),
    .mem_req_ready      (mem_req_ready),
    .mem_req_header     (mem_req_header),
    .mem_req_data       (mem_req_data),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp_header     (mem_rsp_header),
    .mem_rsp_data       (mem_rsp_data),
    .crypto_req_valid   (crypto_req_valid),
    .crypto_req_ready   (crypto_req_ready),
    .crypto_req_counter (crypto_req_counter),
    .crypto_req_address (crypto_req_address),
    .crypto_rsp_valid   (crypto_rsp_valid),
    .crypto_rsp_pad     (crypto_rsp_pad),
    .lock_req_valid     (lock_req_valid),
    .lock_req_increment (lock_req_increment),
    .lock_req_node      (lock_req_node),
    .lock_req_child     (lock_req_child),
    .lock_grant         (lock_grant),
    .lock_done_valid    (lock_done_valid),
    .lock_done_node     (lock_done_node),
    .lock_done_child    (lock_done_child),
    .lock_done_counter  (lock_done_counter),
    .lock_done_count    (lock_done_count),
    .cfg_host           (HOST),
    .cfg_enable         (cfg_enable),
    .cfg_key            (KEY),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Reference functions
  // ==========================================================================
  function automatic logic [63:0] multiply(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] product;
    logic [63:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 64; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[62:0], 1'b0} ^ (shifted[63] ? MAC_POLY_LOW : 64'h0);
    end
    return product;
  endfunction

  function automatic logic [63:0] line_hash(input logic [511:0] line);
    logic [63:0] accumulator;
    accumulator = '0;
    for (int i = 0; i < 8; i++) begin
      accumulator = multiply(accumulator ^ line[64*i +: 64], KEY);
    end
    return accumulator;
  endfunction

  // stand-in for the encryption engine's pad
  function automatic logic [63:0] pad_of(input logic [55:0] counter, input logic [31:0] address);
    logic [63:0] mixed;
    mixed = {8'h5A, counter} ^ ({32'd0, address} * 64'h9E37_79B9_7F4A_7C15);
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    mixed = mixed ^ (mixed >> 32);
    return mixed;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = $urandom;
    end
    return line;
  endfunction

  // ==========================================================================
  // Backpressure controls
  // ==========================================================================
  int host_gap_percent     = 0;
  int rsp_stall_percent    = 0;
  int mem_stall_percent    = 0;
  int crypto_stall_percent = 0;
  int mem_latency_min      = 20;
  int mem_latency_max      = 40;
  int write_latency_extra  = 0;
  int crypto_latency       = 12;
  int lock_delay_max       = 30;

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // ==========================================================================
  // Host driver
  // ==========================================================================
  typedef struct {
    logic [63:0]  header;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    logic         update;
    logic [63:0]  header;
    logic [255:0] low;
    logic [255:0] high;
    string        name;
  } expect_t;

  beat_t   request_beats [$];
  expect_t expected [$];
  int      responses_seen = 0;
  longint  response_cycle [$];

  bit in_reset = 1'b0;
  int second_beat_delay = 0;
  int beats_sent = 0;
  int hold_cycles = 0;

  always @(posedge clk_core) begin
    if (host_req_valid && host_req_ready) begin
      void'(request_beats.pop_front());
      last_progress <= cycle;
      beats_sent++;
      hold_cycles = beats_sent % 2 == 1 ? second_beat_delay : 0;
    end
    if (hold_cycles > 0) begin
      hold_cycles--;
    end
    if (in_reset) begin
      host_req_valid <= 1'b0;
      beats_sent = 0;
    end
    else if (!host_req_valid || host_req_ready) begin
      if (request_beats.size() > 0 && hold_cycles == 0 && !chance(host_gap_percent)) begin
        host_req_valid  <= 1'b1;
        host_req_header <= request_beats[0].header;
        host_req_data   <= request_beats[0].data;
      end
      else begin
        host_req_valid  <= 1'b0;
        host_req_header <= {$urandom, $urandom};
      end
    end
  end

  // response monitor
  int  response_beat = 0;

  always @(posedge clk_core) begin
    if (host_rsp_valid && host_rsp_ready) begin
      last_progress <= cycle;
      if (expected.size() == 0) begin
        check(1'b0, "response without a request");
      end
      else begin
        expect_t item;
        item = expected[0];
        check(host_rsp_header == item.header,
              $sformatf("%s beat %0d header %h, expected %h", item.name, response_beat,
                        host_rsp_header, item.header));
        if (response_beat == 0) begin
          check(host_rsp_data == item.low, $sformatf("%s first beat data", item.name));
          if (!item.update) begin
            response_cycle.push_back(cycle);
          end
        end
        else begin
          check(host_rsp_data == item.high, $sformatf("%s second beat data", item.name));
        end
        if (item.update || response_beat == 1) begin
          void'(expected.pop_front());
          responses_seen++;
          response_beat = 0;
        end
        else begin
          response_beat = 1;
        end
      end
    end
    host_rsp_ready <= !chance(rsp_stall_percent);
  end

  // ==========================================================================
  // Request generation and reference state
  // ==========================================================================
  logic [55:0]  line_counter [logic [26:0]];
  logic [511:0] line_data    [logic [26:0]];
  logic [5:0]   next_tag = '0;

  function automatic logic [26:0] own(input logic [26:0] address);
    return {address[26:17], HOST, address[14:0]};
  endfunction

  task automatic send_update(input logic [26:0] raw_address, input string name = "UPDATE");
    logic [26:0]  address;
    logic [511:0] line;
    logic [55:0]  counter;
    logic [63:0]  mac;
    expect_t      item;
    address = own(raw_address);
    line    = random_line();
    counter = (line_counter.exists(address) ? line_counter[address] : 56'd0) + 56'd1;
    mac     = line_hash(line) ^ pad_of(counter, {DATA_ADDRESS_KIND, 1'b0, address});
    line_counter[address] = counter;
    line_data[address]    = line;
    request_beats.push_back('{{24'd0, next_tag, 2'd1, 5'd0, raw_address}, line[255:0]});
    request_beats.push_back('{{$urandom, $urandom}, line[511:256]});
    item.update = 1'b1;
    item.header = {next_tag, STATUS_PASS, counter};
    item.low    = {192'd0, mac};
    item.high   = '0;
    item.name   = $sformatf("%s %h", name, address);
    expected.push_back(item);
    next_tag++;
  endtask

  task automatic send_verify(input logic [26:0] raw_address, input bit tamper = 1'b0,
                             input bit fault = 1'b0, input string name = "VERIFY");
    logic [26:0]  address;
    logic [511:0] line;
    logic [55:0]  counter;
    logic [63:0]  mac;
    logic [1:0]   status;
    logic [1:0]   opcode;
    expect_t      item;
    address = own(raw_address);
    counter = line_counter.exists(address) ? line_counter[address] : 56'd0;
    line    = counter != 0 ? line_data[address] : random_line();
    mac     = line_hash(line) ^ pad_of(counter, {DATA_ADDRESS_KIND, 1'b0, address});
    if (tamper) begin
      mac = mac ^ (64'd1 << ($urandom % 64));
    end
    status = fault ? STATUS_TREE_FAULT
           : counter == 0 ? STATUS_UNWRITTEN
           : tamper ? STATUS_MAC_MISMATCH : STATUS_PASS;
    // opcodes 2 and 3 are taken as VERIFY
    opcode = ($urandom % 4 == 0) ? 2'(2 + $urandom % 2) : 2'd0;
    request_beats.push_back('{{24'd0, next_tag, opcode, 5'd0, raw_address}, line[255:0]});
    request_beats.push_back('{mac, line[511:256]});
    item.update = 1'b0;
    item.header = {next_tag, status, fault ? 56'd0 : counter};
    item.low    = line[255:0];
    item.high   = line[511:256];
    item.name   = $sformatf("%s %h", name, address);
    expected.push_back(item);
    next_tag++;
  endtask

  task automatic wait_idle();
    while (request_beats.size() != 0 || expected.size() != 0) begin
      @(posedge clk_core);
    end
    repeat (4) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Memory model
  // ==========================================================================
  // Reads take their data when accepted and writes land when accepted, so
  // responses can be returned in any order.
  typedef struct {
    logic [63:0]  header;
    logic [511:0] line;
    longint       due;
  } memory_response_t;

  logic [511:0]     memory [logic [31:0]];
  int               writes_in_flight [logic [31:0]];
  bit               written_unread [logic [31:0]];
  memory_response_t memory_pending [$];
  logic [63:0]      write_header;
  logic [255:0]     write_low;
  bit               write_open = 1'b0;
  bit               second_beat_due = 1'b0;
  memory_response_t second_beat;
  int               memory_reads = 0;
  int               memory_writes = 0;
  int               level_writes [8];
  int               hazard_waits = 0;
  longint           write_done_cycle [logic [31:0]];

  bit memory_trace = 1'b0;

  always @(posedge clk_core) begin
    if (memory_trace && mem_req_valid && mem_req_ready) begin
      $display("%0d memory request %h", cycle, mem_req_header);
    end
    if (memory_trace && mem_rsp_valid) begin
      $display("%0d memory response %h", cycle, mem_rsp_header);
    end
  end

  always @(posedge clk_core) begin
    // requests
    if (mem_req_valid && mem_req_ready) begin
      logic [31:0] address;
      address = mem_req_header[MEM_ADDR_MSB:MEM_ADDR_LSB];
      check(mem_req_header[63:42] == 0 && mem_req_header[MEM_SOURCE_MSB:MEM_SOURCE_LSB] == 0,
            $sformatf("memory header %h fields", mem_req_header));
      if (write_open) begin
        check(mem_req_header[MEM_WRITE_BIT] && mem_req_header[MEM_BEAT_BIT]
              && mem_req_header[41:2] == write_header[41:2], "second write beat");
        memory[address] = {mem_req_data, write_low};
        written_unread[address] = 1'b1;
        memory_writes++;
        level_writes[address[30:28]]++;
        if (writes_in_flight.exists(address)) begin
          writes_in_flight[address]++;
        end
        else begin
          writes_in_flight[address] = 1;
        end
        memory_pending.push_back('{write_header,
                                   '0,
                                   cycle + mem_latency_min + write_latency_extra
                                   + $urandom % (mem_latency_max - mem_latency_min + 1)});
        write_open = 1'b0;
      end
      else if (mem_req_header[MEM_WRITE_BIT]) begin
        check(!mem_req_header[MEM_BEAT_BIT], "first write beat");
        write_header = mem_req_header;
        write_low    = mem_req_data;
        write_open   = 1'b1;
      end
      else begin
        check(!writes_in_flight.exists(address) || writes_in_flight[address] == 0,
              $sformatf("read of %h with its write in flight", address));
        check(address[31] == 1'b0 && address[30:28] <= 3'd4, $sformatf("read address %h", address));
        check(memory.exists(address), $sformatf("read of unwritten node %h", address));
        memory_reads++;
        if (write_done_cycle.exists(address) && cycle - write_done_cycle[address] < 12) begin
          hazard_waits++;
        end
        written_unread.delete(address);
        memory_pending.push_back('{mem_req_header,
                                   memory.exists(address) ? memory[address] : {8{64'hDEAD_BEEF_DEAD_BEEF}},
                                   cycle + mem_latency_min
                                   + $urandom % (mem_latency_max - mem_latency_min + 1)});
      end
    end
    else if (write_open) begin
      check(!(mem_req_valid === 1'b0), "write beats back to back");
    end

    // responses
    mem_rsp_valid <= 1'b0;
    if (second_beat_due) begin
      mem_rsp_valid   <= 1'b1;
      mem_rsp_header  <= second_beat.header | 64'd2;
      mem_rsp_data    <= second_beat.line[511:256];
      second_beat_due = 1'b0;
    end
    else begin
      int ready_count;
      int pick;
      ready_count = 0;
      foreach (memory_pending[i]) begin
        if (memory_pending[i].due <= cycle) begin
          ready_count++;
        end
      end
      if (ready_count > 0) begin
        pick = $urandom % ready_count;
        foreach (memory_pending[i]) begin
          if (memory_pending[i].due <= cycle) begin
            if (pick == 0) begin
              memory_response_t item;
              item = memory_pending[i];
              memory_pending.delete(i);
              mem_rsp_valid  <= 1'b1;
              mem_rsp_header <= item.header;
              mem_rsp_data   <= item.line[255:0];
              if (item.header[MEM_WRITE_BIT]) begin
                logic [31:0] address;
                address = item.header[MEM_ADDR_MSB:MEM_ADDR_LSB];
                writes_in_flight[address]--;
                write_done_cycle[address] = cycle;
              end
              else begin
                second_beat     = item;
                second_beat_due = 1'b1;
              end
              break;
            end
            pick--;
          end
        end
      end
    end
    mem_req_ready <= !chance(mem_stall_percent);
  end

  // ==========================================================================
  // Crypto model
  // ==========================================================================
  typedef struct {
    logic [63:0] pad;
    longint      due;
  } pad_t;

  pad_t pad_pending [$];

  always @(posedge clk_core) begin
    if (crypto_req_valid && crypto_req_ready) begin
      pad_pending.push_back('{pad_of(crypto_req_counter, crypto_req_address), cycle + crypto_latency});
    end
    crypto_rsp_valid <= 1'b0;
    if (pad_pending.size() > 0 && pad_pending[0].due <= cycle) begin
      crypto_rsp_valid <= 1'b1;
      crypto_rsp_pad   <= pad_pending[0].pad;
      void'(pad_pending.pop_front());
    end
    crypto_req_ready <= !chance(crypto_stall_percent);
  end

  // ==========================================================================
  // Lock table and shared walker model
  // ==========================================================================
  logic [55:0] parent_counter [logic [11:0]];
  int          lock_mask = 0;
  bit          lock_outstanding = 1'b0;
  bit          lock_taken_increment;
  logic [8:0]  lock_taken_node;
  logic [2:0]  lock_taken_child;
  longint      lock_done_due;
  longint      lock_visible_since = -1;
  int          lock_reads = 0;
  int          lock_increments = 0;
  int          lock_wait = 0;

  always @(posedge clk_core) begin
    lock_grant      <= 1'b0;
    lock_done_valid <= 1'b0;
    if (lock_mask > 0) begin
      lock_mask--;
    end
    else if (lock_req_valid) begin
      if (lock_visible_since < 0) begin
        lock_visible_since = cycle;
      end
      if (lock_outstanding) begin
        check(1'b0, "lock request while one is outstanding");
      end
      else if (lock_wait > 0) begin
        lock_wait--;
      end
      else begin
        lock_grant           <= 1'b1;
        lock_mask            = 2;
        lock_outstanding     = 1'b1;
        lock_taken_increment = lock_req_increment;
        lock_taken_node      = lock_req_node;
        lock_taken_child     = lock_req_child;
        lock_done_due        = cycle + 4 + $urandom % (lock_delay_max + 1);
        check(lock_req_child[1:0] == HOST, "lock child belongs to the host");
        check(cycle - lock_visible_since <= 4, "lock grant bound");
        lock_visible_since   = -1;
        lock_wait            = $urandom % 4;
      end
    end
    if (lock_outstanding && cycle >= lock_done_due) begin
      logic [11:0] key;
      key = {lock_taken_node, lock_taken_child};
      if (!parent_counter.exists(key)) begin
        parent_counter[key] = '0;
      end
      if (lock_taken_increment) begin
        parent_counter[key] = parent_counter[key] + 1;
        lock_increments++;
      end
      else begin
        lock_reads++;
      end
      lock_done_valid   <= 1'b1;
      lock_done_node    <= lock_taken_node;
      lock_done_child   <= lock_taken_child;
      lock_done_counter <= parent_counter[key];
      lock_done_count   <= lock_taken_increment ? 4'd1 : 4'd0;
      lock_outstanding  = 1'b0;
    end
  end

  // ==========================================================================
  // Address helpers
  // ==========================================================================
  // line address from an L4 node's tag bits, an L0 set and the rest
  function automatic logic [26:0] line_address(input int granule_high, input int middle, input int line);
    logic [26:0] address;
    address        = $urandom;
    address[26:17] = 10'(granule_high);
    address[14:3]  = 12'(middle);
    address[2:0]   = 3'(line);
    return address;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  // every valid and ready of the channels stays low while in reset
  int reset_quiet_cycles = 0;

  always @(posedge clk_core) begin
    if (in_reset) begin
      check(!host_req_ready && !host_rsp_valid && !mem_req_valid && !crypto_req_valid && !lock_req_valid,
            "channels quiet in reset");
      reset_quiet_cycles++;
    end
  end

  task automatic flush_models();
    request_beats.delete();
    expected.delete();
    memory_pending.delete();
    pad_pending.delete();
    writes_in_flight.delete();
    write_done_cycle.delete();
    line_counter.delete();
    parent_counter.delete();
    write_open       = 1'b0;
    second_beat_due  = 1'b0;
    lock_outstanding = 1'b0;
    lock_mask        = 0;
    lock_visible_since = -1;
    response_beat    = 0;
  endtask

  int          failed_before;
  logic [26:0] hot [8];
  logic [26:0] address;
  real         cycles_per_verify;

  task automatic report_phase(input string name);
    $display("%-34s checks %0d, failures %0d, cycle %0d", name, passed + failed, failed - failed_before, cycle);
    failed_before = failed;
  endtask

  initial begin
    failed_before = 0;
    void'($value$plusargs("crypto_latency=%d", crypto_latency));
    repeat (5) @(posedge clk_core);
    rst_core_n <= 1'b1;

    // ready rises after the reset synchronizer
    repeat (2) @(posedge clk_core);
    check(!host_req_ready && !mem_req_valid && !crypto_req_valid && !host_rsp_valid, "quiet out of reset");
    repeat (80) @(posedge clk_core);

    // ------------------------------------------------------------------
    // Unwritten lines: zero counters down from the lock READ
    // ------------------------------------------------------------------
    for (int i = 0; i < 8; i++) begin
      send_verify($urandom, 1'b0, 1'b0, "unwritten");
    end
    wait_idle();
    report_phase("unwritten lines");

    // ------------------------------------------------------------------
    // UPDATE then VERIFY, and a tampered MAC
    // ------------------------------------------------------------------
    for (int i = 0; i < 8; i++) begin
      hot[i] = {10'h155, 2'b00, 12'h0A5, 3'(i)};
    end
    for (int i = 0; i < 8; i++) begin
      send_update(hot[i]);
    end
    for (int i = 0; i < 8; i++) begin
      send_verify(hot[i]);
      send_verify(hot[i], 1'b1, 1'b0, "tampered MAC");
    end
    send_update(hot[3]);
    send_verify(hot[3]);
    wait_idle();
    report_phase("update, verify, mismatch");

    // ------------------------------------------------------------------
    // Second beats held back past the pad of the first
    // ------------------------------------------------------------------
    second_beat_delay = 40;
    for (int i = 0; i < 8; i++) begin
      send_verify(hot[i]);
      send_verify(hot[i], 1'b1, 1'b0, "late tampered MAC");
      send_update(hot[(i + 3) % 8], "late second beat");
    end
    wait_idle();
    second_beat_delay = 0;
    report_phase("late second beats");

    // ------------------------------------------------------------------
    // Hit stream throughput
    // ------------------------------------------------------------------
    response_cycle.delete();
    for (int i = 0; i < 64; i++) begin
      send_verify(hot[i % 8]);
    end
    wait_idle();
    cycles_per_verify = real'(response_cycle[63] - response_cycle[15]) / 48.0;
    $display("hit VERIFY stream: %0.2f cycles per verified line", cycles_per_verify);
    check(cycles_per_verify <= 16.01, "one hit VERIFY every 16 cycles at the 32-bit digit");
    report_phase("hit stream");

    // ------------------------------------------------------------------
    // Dirty L0 eviction and immediate re-fetch
    // ------------------------------------------------------------------
    // Five L0 blocks of one set: the fifth evicts a dirty one, which is
    // read back at once while its write is still in flight.
    write_latency_extra = 150;
    for (int i = 0; i < 5; i++) begin
      send_update({10'h0F0, 2'b00, 7'(i), 5'h11, 3'd1});
    end
    for (int i = 0; i < 5; i++) begin
      send_verify({10'h0F0, 2'b00, 7'(i), 5'h11, 3'd1}, 1'b0, 1'b0, "L0 re-fetch");
    end
    wait_idle();
    check(level_writes[0] > 0, "dirty L0 written back");
    check(hazard_waits > 0, "L0 re-fetch waited for the write response");
    hazard_waits = 0;
    write_latency_extra = 0;
    report_phase("L0 eviction and re-fetch");

    // ------------------------------------------------------------------
    // Dirty L4 eviction and immediate re-fetch
    // ------------------------------------------------------------------
    // Five granules of one L4 set: the fifth evicts an L4 node with its
    // dirty subtree, which needs a lock INCREMENT.
    write_latency_extra = 800;
    for (int i = 0; i < 5; i++) begin
      send_update({8'(8'h20 + i), 2'b01, 2'b00, 12'h123, 3'd0});
    end
    for (int i = 0; i < 5; i++) begin
      send_verify({8'(8'h20 + i), 2'b01, 2'b00, 12'h123, 3'd0}, 1'b0, 1'b0, "L4 re-fetch");
    end
    wait_idle();
    check(level_writes[4] > 0 && lock_increments > 0, "dirty L4 written back with a lock INCREMENT");
    check(hazard_waits > 0, "L4 re-fetch waited for the write response");
    write_latency_extra = 0;
    report_phase("L4 eviction and re-fetch");

    // ------------------------------------------------------------------
    // Write-heavy stream filling sets with dirty blocks
    // ------------------------------------------------------------------
    for (int i = 0; i < 300; i++) begin
      send_update({8'($urandom % 24), 2'($urandom), 2'b00, 7'($urandom % 12), 5'($urandom % 3), 3'($urandom)});
    end
    wait_idle();
    for (int i = 0; i < 60; i++) begin
      address = {8'($urandom % 24), 2'($urandom), 2'b00, 7'($urandom % 12), 5'($urandom % 3), 3'($urandom)};
      send_verify(address);
    end
    wait_idle();
    report_phase("write-heavy stream");

    // ------------------------------------------------------------------
    // Tampered node in memory
    // ------------------------------------------------------------------
    begin
      logic [31:0] victim;
      bit          found;
      found = 1'b0;
      foreach (written_unread[node]) begin
        if (!found && node[30:28] == 3'd0) begin
          victim = node;
          found  = 1'b1;
        end
      end
      check(found, "a written L0 node to tamper");
      if (found) begin
        logic [511:0] saved;
        saved = memory[victim];
        memory[victim][0] = !memory[victim][0];
        send_verify({victim[23:0], 3'd5}, 1'b0, 1'b1, "tampered node");
        wait_idle();
        memory[victim] = saved;
        send_verify({victim[23:0], 3'd5}, 1'b0, 1'b0, "restored node");
        send_update({victim[23:0], 3'd6}, "restored node");
        wait_idle();
      end
      found = 1'b0;
      foreach (written_unread[node]) begin
        if (!found && node[30:28] == 3'd2) begin
          victim = node;
          found  = 1'b1;
        end
      end
      if (found) begin
        logic [511:0] saved;
        saved = memory[victim];
        memory[victim][480] = !memory[victim][480];
        send_update({victim[17:0], 9'h1C3}, "tampered L2 MAC");
        expected[$].header = {expected[$].header[63:58], STATUS_TREE_FAULT, 56'd0};
        expected[$].low    = '0;
        line_counter[own({victim[17:0], 9'h1C3})]--;
        wait_idle();
        memory[victim] = saved;
        send_verify({victim[17:0], 9'h1C3}, 1'b0, 1'b0, "restored L2");
        wait_idle();
      end
    end
    report_phase("tampered nodes");

    // ------------------------------------------------------------------
    // Random traffic under backpressure
    // ------------------------------------------------------------------
    host_gap_percent     = 30;
    rsp_stall_percent    = 30;
    mem_stall_percent    = 30;
    crypto_stall_percent = 30;
    mem_latency_min      = 5;
    mem_latency_max      = 80;
    for (int i = 0; i < 400; i++) begin
      address = {8'($urandom % 40), 2'($urandom), 2'b00, 7'($urandom % 16), 5'($urandom % 4), 3'($urandom)};
      case ($urandom % 4)
        0: send_update(address);
        1: send_verify(address, 1'b1, 1'b0, "random tampered");
        default: send_verify(address);
      endcase
    end
    wait_idle();
    report_phase("random traffic with backpressure");

    // ------------------------------------------------------------------
    // ENABLE cleared stops new requests
    // ------------------------------------------------------------------
    host_gap_percent  = 0;
    rsp_stall_percent = 0;
    cfg_enable <= 1'b0;
    repeat (4) @(posedge clk_core);
    send_verify(hot[0]);
    repeat (60) @(posedge clk_core);
    check(expected.size() == 1 && request_beats.size() == 2, "no request taken while disabled");
    cfg_enable <= 1'b1;
    wait_idle();
    report_phase("enable");

    // ------------------------------------------------------------------
    // Core reset in mid-traffic
    // ------------------------------------------------------------------
    // The reset discards every counter, so stale nodes left in memory must
    // never be read and every line starts unwritten.
    host_gap_percent     = 10;
    rsp_stall_percent    = 10;
    mem_stall_percent    = 10;
    crypto_stall_percent = 10;
    for (int i = 0; i < 40; i++) begin
      address = {8'($urandom % 40), 2'($urandom), 2'b00, 7'($urandom % 16), 5'($urandom % 4), 3'($urandom)};
      if (i % 2 == 0) begin
        send_update(address);
      end
      else begin
        send_verify(address);
      end
    end
    repeat (700) @(posedge clk_core);
    rst_core_n <= 1'b0;
    in_reset   = 1'b1;
    repeat (4) begin
      @(posedge clk_core);
      flush_models();
    end
    rst_core_n <= 1'b1;
    repeat (2) begin
      @(posedge clk_core);
      flush_models();
    end
    in_reset = 1'b0;
    check(reset_quiet_cycles >= 6, "reset checked");
    last_progress = cycle;
    for (int i = 0; i < 12; i++) begin
      send_verify(hot[i % 8], 1'b0, 1'b0, "after reset");
    end
    for (int i = 0; i < 8; i++) begin
      send_update(hot[i], "after reset");
      send_verify(hot[i], 1'b0, 1'b0, "after reset");
    end
    for (int i = 0; i < 40; i++) begin
      address = {8'($urandom % 40), 2'($urandom), 2'b00, 7'($urandom % 16), 5'($urandom % 4), 3'($urandom)};
      send_update(address, "after reset");
      send_verify(address, 1'b0, 1'b0, "after reset");
    end
    wait_idle();
    report_phase("core reset in mid-traffic");

    $display("memory reads %0d, writes %0d (L0 %0d, L1 %0d, L2 %0d, L3 %0d, L4 %0d), lock reads %0d, increments %0d",
             memory_reads, memory_writes, level_writes[0], level_writes[1], level_writes[2],
             level_writes[3], level_writes[4], lock_reads, lock_increments);
    $display("FIGURE cycles_per_verify %0.2f", cycles_per_verify);
    if (failed == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
