// ----------------------------------------------------------------------------
// ite_tb.sv : self-checking top-level testbench of ite
// ----------------------------------------------------------------------------

module ite_tb;

  import ite_pkg::*;
  import ite_model_pkg::*;
  import bench_pkg::*;

  // Loops carry unroll_disable because Verilator would otherwise unroll the
  // scenario loops into a program that takes minutes to compile.

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns = 1.176;
  real  reg_period_ns = 10.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    core_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_reg starts at an odd phase, and the period ratio is not an integer
  initial begin
    #3.3;
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // ==========================================================================
  // Design and models
  // ==========================================================================
  logic         host_req_valid  [HOSTS];
  logic         host_req_ready  [HOSTS];
  logic [63:0]  host_req_header [HOSTS];
  logic [255:0] host_req_data   [HOSTS];
  logic         host_rsp_valid  [HOSTS];
  logic         host_rsp_ready  [HOSTS];
  logic [63:0]  host_rsp_header [HOSTS];
  logic [255:0] host_rsp_data   [HOSTS];

  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [63:0]  mem_req_header;
  logic [255:0] mem_req_data;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [63:0]  mem_rsp_header;
  logic [255:0] mem_rsp_data;

  logic         crypto_req_valid;
  logic         crypto_req_ready;
  logic [55:0]  crypto_req_counter;
  logic [31:0]  crypto_req_address;
  logic         crypto_rsp_valid;
  logic         crypto_rsp_ready;
  logic [63:0]  crypto_rsp_pad;

  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  ite dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_reg            (clk_reg),
    .rst_reg_n          (rst_reg_n),
    .host0_req_valid    (host_req_valid[0]),
    .host0_req_ready    (host_req_ready[0]),
    .host0_req_header   (host_req_header[0]),
    .host0_req_data     (host_req_data[0]),
    .host0_rsp_valid    (host_rsp_valid[0]),
    .host0_rsp_ready    (host_rsp_ready[0]),
    .host0_rsp_header   (host_rsp_header[0]),
    .host0_rsp_data     (host_rsp_data[0]),
    .host1_req_valid    (host_req_valid[1]),
    .host1_req_ready    (host_req_ready[1]),
    .host1_req_header   (host_req_header[1]),
    .host1_req_data     (host_req_data[1]),
    .host1_rsp_valid    (host_rsp_valid[1]),
    .host1_rsp_ready    (host_rsp_ready[1]),
    .host1_rsp_header   (host_rsp_header[1]),
    .host1_rsp_data     (host_rsp_data[1]),
    .host2_req_valid    (host_req_valid[2]),
    .host2_req_ready    (host_req_ready[2]),
    .host2_req_header   (host_req_header[2]),
    .host2_req_data     (host_req_data[2]),
    .host2_rsp_valid    (host_rsp_valid[2]),
    .host2_rsp_ready    (host_rsp_ready[2]),
    .host2_rsp_header   (host_rsp_header[2]),
    .host2_rsp_data     (host_rsp_data[2]),
    .host3_req_valid    (host_req_valid[3]),
    .host3_req_ready    (host_req_ready[3]),
    .host3_req_header   (host_req_header[3]),
    .host3_req_data     (host_req_data[3]),
    .host3_rsp_valid    (host_rsp_valid[3]),
    .host3_rsp_ready    (host_rsp_ready[3]),
    .host3_rsp_header   (host_rsp_header[3]),
    .host3_rsp_data     (host_rsp_data[3]),
    .mem_req_valid      (mem_req_valid),
    .mem_req_ready      (mem_req_ready),
    .mem_req_header     (mem_req_header),
    .mem_req_data       (mem_req_data),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp_ready      (mem_rsp_ready),
    .mem_rsp_header     (mem_rsp_header),
    .mem_rsp_data       (mem_rsp_data),
    .crypto_req_valid   (crypto_req_valid),
    .crypto_req_ready   (crypto_req_ready),
    .crypto_req_counter (crypto_req_counter),
    .crypto_req_address (crypto_req_address),
    .crypto_rsp_valid   (crypto_rsp_valid),
    .crypto_rsp_ready   (crypto_rsp_ready),
    .crypto_rsp_pad     (crypto_rsp_pad),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (20'h0),
    .scan_out           (scan_out)
  );

  host_agent #(.HOST(0)) u_host0 (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .req_valid  (host_req_valid[0]),
    .req_ready  (host_req_ready[0]),
    .req_header (host_req_header[0]),
    .req_data   (host_req_data[0]),
    .rsp_valid  (host_rsp_valid[0]),
    .rsp_ready  (host_rsp_ready[0]),
    .rsp_header (host_rsp_header[0]),
    .rsp_data   (host_rsp_data[0])
  );

  host_agent #(.HOST(1)) u_host1 (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .req_valid  (host_req_valid[1]),
    .req_ready  (host_req_ready[1]),
    .req_header (host_req_header[1]),
    .req_data   (host_req_data[1]),
    .rsp_valid  (host_rsp_valid[1]),
    .rsp_ready  (host_rsp_ready[1]),
    .rsp_header (host_rsp_header[1]),
    .rsp_data   (host_rsp_data[1])
  );

  host_agent #(.HOST(2)) u_host2 (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .req_valid  (host_req_valid[2]),
    .req_ready  (host_req_ready[2]),
    .req_header (host_req_header[2]),
    .req_data   (host_req_data[2]),
    .rsp_valid  (host_rsp_valid[2]),
    .rsp_ready  (host_rsp_ready[2]),
    .rsp_header (host_rsp_header[2]),
    .rsp_data   (host_rsp_data[2])
  );

  host_agent #(.HOST(3)) u_host3 (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .req_valid  (host_req_valid[3]),
    .req_ready  (host_req_ready[3]),
    .req_header (host_req_header[3]),
    .req_data   (host_req_data[3]),
    .rsp_valid  (host_rsp_valid[3]),
    .rsp_ready  (host_rsp_ready[3]),
    .rsp_header (host_rsp_header[3]),
    .rsp_data   (host_rsp_data[3])
  );

  dram_model u_dram (
    .clk            (clk_core),
    .reset_n        (rst_core_n),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_header (mem_req_header),
    .mem_req_data   (mem_req_data),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_header (mem_rsp_header),
    .mem_rsp_data   (mem_rsp_data)
  );

  crypto_model u_crypto (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .req_valid   (crypto_req_valid),
    .req_ready   (crypto_req_ready),
    .req_counter (crypto_req_counter),
    .req_address (crypto_req_address),
    .rsp_valid   (crypto_rsp_valid),
    .rsp_ready   (crypto_rsp_ready),
    .rsp_pad     (crypto_rsp_pad)
  );

  reg_agent u_reg (
    .clk       (clk_reg),
    .reset_n   (rst_reg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Reset monitors
  // ==========================================================================
  int  core_reset_edges = 0;
  int  core_run_edges = 0;
  int  reg_reset_edges = 0;
  bit  ack_before = 0;
  bit  req_before = 0;

  function automatic bit any_ready();
    bit seen;
    seen = mem_rsp_ready || crypto_rsp_ready;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      seen = seen || host_req_ready[h];
    end
    return seen;
  endfunction

  function automatic bit any_valid();
    bit seen;
    seen = mem_req_valid || crypto_req_valid;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      seen = seen || host_rsp_valid[h];
    end
    return seen;
  endfunction

  // The logic takes its synchronous reset at the first edge, so the check
  // starts at the second edge after rst_core_n falls.
  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      core_run_edges = 0;
      core_reset_edges++;
      if (core_reset_edges >= 2 && (any_ready() || any_valid())) begin
        report_error($sformatf("core reset edge %0d: a ready or valid output of a host, memory or crypto channel is high (interface 8.1)",
                               core_reset_edges));
      end
    end
    else begin
      core_reset_edges = 0;
      core_run_edges++;
      if (core_run_edges <= 3 && any_ready()) begin
        report_error($sformatf("ready output high at rising edge %0d after rst_core_n rose (interface 8.1: not before the third)",
                               core_run_edges));
      end
      if (core_run_edges >= 8 && !(mem_rsp_ready && crypto_rsp_ready)) begin
        report_error($sformatf("edge %0d after reset: mem_rsp_ready %0d crypto_rsp_ready %0d, both must stay high out of reset (interface 4.1, 5)",
                               core_run_edges, mem_rsp_ready, crypto_rsp_ready));
      end
    end
  end

  always @(negedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && reg_ack) begin
        report_error("reg_ack high during rst_reg_n (interface 8.1)");
      end
    end
    else begin
      reg_reset_edges = 0;
      if (reg_ack && !ack_before && !req_before) begin
        report_error("reg_ack rose while reg_req was low (interface 7.1)");
      end
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // ==========================================================================
  // Run control
  // ==========================================================================
  string  test_name;
  bit     trace_keys = 0;
  int     seed;
  int     scenario_errors;
  longint scenario_start;
  string  scenario_name;
  longint watchdog_ns;

  task automatic finish_bench();
    int total [4];
    /* verilator unroll_disable */
    for (int s = 0; s < 4; s++) begin
      total[s] = status_count[0][s] + status_count[1][s] + status_count[2][s] + status_count[3][s];
    end
    $display("RESPONSES PASS %0d MISMATCH %0d TREE_FAULT %0d UNWRITTEN %0d", total[0], total[1], total[2], total[3]);
    $display("SUMMARY %s seed %0d: %0d errors, %0d notes, %0d memory reads, %0d memory writes, %0d pads, %0d core cycles",
             test_name, seed, errors, notes, mem_reads, mem_writes, pad_requests, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) begin
      watchdog_ns = 2_000_000;
    end
    #(watchdog_ns * 1.0);
    report_error($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
    finish_bench();
  end

  task automatic begin_scenario(string name);
    scenario_name = name;
    scenario_errors = errors;
    scenario_start = core_cycle;
    $display("SCENARIO %s: start at %t", name, $realtime);
  endtask

  task automatic end_scenario();
    if (errors == scenario_errors) begin
      $display("SCENARIO %s: PASS (%0d cycles)", scenario_name, core_cycle - scenario_start);
    end
    else begin
      $display("SCENARIO %s: FAIL (%0d errors, %0d cycles)", scenario_name, errors - scenario_errors,
               core_cycle - scenario_start);
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Request builders
  // ==========================================================================
  task automatic send(int host, line_address_t line, bit update, int corruption = 0, bit fault = 0);
    host_order_t order;
    order.update = update;
    order.line = line;
    order.corruption = corruption;
    order.fault = fault;
    pending[host].push_back(order);
  endtask

  function automatic line_address_t pick_written(int host);
    return written_lines[host][$urandom_range(written_lines[host].size() - 1)];
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_access(bit is_write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit done, input bit at_once = 0);
    int     index;
    longint start;
    index = -1;
    if (is_write && address >= REG_KEY_TOP_LO && address <= 12'h034) begin
      index = (address == REG_KEY_TOP_LO || address == REG_KEY_TOP_HI) ? TOP_KEY
            : int'((address - REG_KEY_SLICE_0) >> 3);
      if (!address[2]) begin
        key_shadow = data;
      end
      else begin
        key_list[index].push_back({data, key_shadow});
        key_changing[index] = 1;
      end
    end
    if (is_write && address == REG_CONTROL) begin
      control_state = 2;
    end
    start = core_cycle;
    u_reg.access(is_write, address, data, read_data, done, at_once);
    if (done && index >= 0) begin
      key_changing[index] = 0;
    end
    if (trace_keys && index >= 0 && address[2]) begin
      $display("  key %0d: upper half written from cycle %0d to %0d", index, start, core_cycle);
    end
    if (done && is_write && address == REG_CONTROL) begin
      control_state = int'(data[0]);
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1, address, data, unused, done);
    if (!done) begin
      report_error($sformatf("register write 0x%03h did not complete (interface 7.1)", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    bit          done;
    reg_access(0, address, 0, value, done);
    if (!done) begin
      report_error($sformatf("register read 0x%03h did not complete (interface 7.1)", address));
    end
    else if ((value & mask) != (expected & mask)) begin
      report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (interface 7.2)", address, value, expected));
    end
  endtask

  task automatic write_keys();
    /* verilator unroll_disable */
    for (int i = 0; i <= HOSTS; i++) begin
      logic [63:0] key;
      logic [11:0] address;
      key = {$urandom(), $urandom()} | 64'h1;
      address = (i == TOP_KEY) ? REG_KEY_TOP_LO : REG_KEY_SLICE_0 + 12'(8 * i);
      write_register(address, key[31:0]);
      write_register(address + 12'h4, key[63:32]);
    end
  endtask

  task automatic configure();
    write_keys();
    write_register(REG_CONTROL, 32'h1);
  endtask

  // ==========================================================================
  // Reset drivers
  // ==========================================================================
  task automatic core_reset_pulse(int cycles);
    @(posedge clk_core);
    #(period_ns * ($urandom_range(70, 10) / 100.0));
    rst_core_n = 1'b0;
    core_reset({$urandom(), $urandom()});
    core_cycles(cycles - 1);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(posedge clk_reg);
    #(reg_period_ns * ($urandom_range(70, 10) / 100.0));
    rst_reg_n = 1'b0;
    repeat (cycles - 1) @(posedge clk_reg);
    #(reg_period_ns * 0.5);
    rst_reg_n = 1'b1;
  endtask

  // Both from time zero, each at its minimum length
  task automatic power_up();
    // A falling edge ahead of the first clock edge resets the synchronizers
    // from any start state.
    #(period_ns * 0.25);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset({$urandom(), $urandom()});
    fork
      begin
        core_cycles(4);
        #(period_ns * 0.5);
        rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_reg);
        #(reg_period_ns * 0.5);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_idle(int limit, string what);
    int count;
    count = 0;
    while (all_busy() > 0) begin
      @(posedge clk_core);
      count++;
      if (count > limit) begin
        report_error($sformatf("%s: %0d requests unanswered after %0d cycles", what, all_busy(), limit));
        /* verilator unroll_disable */
        for (int h = 0; h < HOSTS; h++) begin
          if (outstanding[h].size() > 0) begin
            $display("  host%0d waits on %s line 0x%07h tag %0d, %0d pending", h,
                     outstanding[h][0].update ? "UPDATE" : "VERIFY", outstanding[h][0].line,
                     outstanding[h][0].tag, pending[h].size());
          end
        end
        end_scenario();
        finish_bench();
      end
    end
  endtask

  task automatic wait_memory_quiet(int quiet, int limit);
    int count;
    count = 0;
    while (core_cycle - mem_last_activity < quiet && count < limit) begin
      @(posedge clk_core);
      count++;
    end
  endtask

  // Verify every line written so far, on every host
  task automatic verify_all(string what);
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      foreach (written_lines[h][i]) begin
        send(h, written_lines[h][i], 0);
      end
    end
    wait_idle(400000, what);
  endtask

  // ==========================================================================
  // Address streams
  // ==========================================================================
  // A visit updates a few lines of one granule of the host
  task automatic visit(int host, int l5_node, int upper, int lines, int l0_spread);
    int child;
    child = host + 4 * upper;
    /* verilator unroll_disable */
    for (int i = 0; i < lines; i++) begin
      send(host, make_line(l5_node, child, 8 * $urandom_range(l0_spread - 1) + $urandom_range(7)), 1);
    end
  endtask

  // Hot and cold granules, updates and verifies mixed
  task automatic random_traffic(int host, int count, int l5_base, int l5_nodes, int update_percent,
                                int bad_percent);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      int roll;
      roll = $urandom_range(99);
      if (roll < update_percent || written_lines[host].size() == 0) begin
        send(host, make_line(l5_base + $urandom_range(l5_nodes - 1), host + 4 * $urandom_range(1),
                             $urandom_range(32767)), 1);
      end
      else if (roll < update_percent + bad_percent) begin
        send(host, pick_written(host), 0, $urandom_range(2, 1));
      end
      else if (roll < update_percent + bad_percent + 5) begin
        send(host, make_line(l5_base + $urandom_range(l5_nodes - 1), host + 4 * $urandom_range(1),
                             $urandom_range(32767)), 0);
      end
      else begin
        send(host, pick_written(host), 0);
      end
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  // L0 nodes of the warm-up, eight lines each. The fifth node of L0 set 0
  // takes the way of node 64, which pseudo-LRU finds oldest once node 0 is
  // used again, and the verify phase uses the other four.
  int warm_nodes   [10] = '{0, 32, 64, 96, 0, 128, 1, 33, 65, 97};
  int verify_nodes [8]  = '{0, 32, 96, 128, 1, 33, 65, 97};

  task automatic run_workload();
    int     line_index;
    int     per_host;
    real    start_ns;
    real    end_ns;
    real    worst;
    set_channels(0, 100, 100, 20, 40, 100, 6);
    power_up();
    configure();

    begin_scenario("workload warm-up");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 80; i++) begin
        send(h, make_line(40 + h, h, 8 * warm_nodes[i / 8] + i % 8), 1);
      end
    end
    wait_idle(100000, "workload warm-up");
    end_scenario();

    begin_scenario("workload verify hits");
    if (!$value$plusargs("lines=%d", per_host)) begin
      per_host = 1200;
    end
    record_verify_times = 1;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < per_host; i++) begin
        line_index = $urandom_range(63);
        send(h, make_line(40 + h, h, 8 * verify_nodes[line_index / 8] + line_index % 8), 0);
      end
    end
    wait_idle(per_host * 40, "workload verify hits");
    record_verify_times = 0;

    // window: every host past its first 64 lines, up to the first host done
    start_ns = 0.0;
    end_ns = 1.0e30;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      if (verify_times[h][63] > start_ns) begin
        start_ns = verify_times[h][63];
      end
      if (verify_times[h][per_host - 1] < end_ns) begin
        end_ns = verify_times[h][per_host - 1];
      end
    end
    worst = 0.0;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      int  lines;
      real cycles_per_line;
      lines = 0;
      foreach (verify_times[h][i]) begin
        if (verify_times[h][i] > start_ns && verify_times[h][i] <= end_ns) begin
          lines++;
        end
      end
      cycles_per_line = (end_ns - start_ns) / period_ns / lines;
      $display("  slice %0d: %0d lines in %0.0f cycles, %0.2f cycles per line", h, lines,
               (end_ns - start_ns) / period_ns, cycles_per_line);
      if (cycles_per_line > worst) begin
        worst = cycles_per_line;
      end
    end
    $display("FIGURE cycles_per_line %0.1f", worst);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    if (worst > 16.05) begin
      report_error($sformatf("worst slice takes %0.2f cycles per verified hit, expected one every 16 cycles (interface 3.5)",
                             worst));
    end
    end_scenario();
  endtask

  // ==========================================================================
  // Basic operation
  // ==========================================================================
  task automatic run_basic();
    set_channels(0, 100, 100, 10, 60, 100, 8);
    power_up();

    begin_scenario("register map");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 0, 32'h1);
    reg_expect(REG_REKEY, 0);
    // the host may keep reg_req high for a while after reg_ack
    u_reg.ack_hold = 3;
    write_register(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE);
    u_reg.ack_hold = 0;
    write_register(12'h008, 32'hFFFF_FFFF);
    reg_expect(12'h008, 0);
    reg_expect(12'hFFC, 0);
    write_keys();
    /* verilator unroll_disable */
    for (logic [11:0] address = REG_KEY_TOP_LO; address <= 12'h034; address += 4) begin
      reg_expect(address, 0);
    end
    end_scenario();

    begin_scenario("requests wait for ENABLE");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      send(h, make_line(3, h, 5), 0);
    end
    core_cycles(300);
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      if (outstanding[h].size() != 0) begin
        report_error($sformatf("host%0d: request taken with CONTROL.ENABLE clear (interface 7.2)", h));
      end
    end
    write_register(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 1, 32'h1);
    wait_idle(20000, "first requests");
    end_scenario();

    begin_scenario("C1 unwritten lines");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++) begin
        send(h, make_line($urandom_range(511), h + 4 * $urandom_range(1), $urandom_range(32767)), 0);
      end
    end
    wait_idle(40000, "C1 unwritten lines");
    end_scenario();

    begin_scenario("update and verify");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      line_address_t line;
      line = make_line(100 + h, h, 77);
      send(h, line, 1);
      send(h, line, 0);
      send(h, line, 1);
      send(h, line, 1);
      send(h, line, 0);
      send(h, line ^ 27'h1, 0);
      send(h, line ^ 27'h8, 0);
    end
    wait_idle(40000, "update and verify");
    end_scenario();

    begin_scenario("MISMATCH for a wrong MAC or word");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        send(h, pick_written(h), 0, 1 + i % 2);
      end
      send(h, pick_written(h), 0);
    end
    wait_idle(40000, "MISMATCH");
    end_scenario();

    begin_scenario("header fields and opcodes");
    scramble_headers = 1;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      random_traffic(h, 40, 200, 4, 40, 10);
    end
    wait_idle(100000, "header fields");
    scramble_headers = 0;
    end_scenario();

    begin_scenario("misses and walks");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        visit(h, $urandom_range(511), $urandom_range(1), 2, 4096);
      end
    end
    wait_idle(400000, "misses and walks");
    verify_all("misses and walks, verify");
    end_scenario();

    begin_scenario("backpressure on every channel");
    set_channels(40, 35, 30, 5, 150, 30, 25);
    mem_slow_percent = 5;
    mem_slow_latency = 400;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      beat_gap_percent[h] = 30;
    end
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      random_traffic(h, 24, 0, 64, 50, 10);
    end
    wait_idle(400000, "backpressure");
    verify_all("backpressure, verify");
    end_scenario();

    // Both channels stop for a while, so that every request queue on the way
    // to the memory and crypto ports fills up, then drains.
    begin_scenario("memory and crypto ports stalled");
    set_channels(0, 100, 100, 10, 60, 100, 8);
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      random_traffic(h, 30, 0, 64, 50, 10);
    end
    /* verilator unroll_disable */
    for (int round = 0; round < 400 && all_busy() > 0; round++) begin
      mem_ready_percent = round % 3 == 1 ? 100 : 0;
      crypto_ready_percent = round % 3 == 2 ? 100 : 0;
      core_cycles($urandom_range(120, 40));
      mem_ready_percent = 100;
      crypto_ready_percent = 100;
      core_cycles($urandom_range(40, 10));
    end
    wait_idle(400000, "stalled ports");
    end_scenario();

    // Host 0 takes no response for a long time. The other hosts must finish,
    // misses included, because every response and pad is reserved before its
    // request leaves a slice (second review, case C3).
    begin_scenario("C3 one host holds rsp_ready low while the others run");
    set_channels(0, 100, 100, 10, 60, 100, 8);
    host_ready_percent[0] = 0;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      random_traffic(h, 24, 64, 64, 50, 0);
    end
    begin
      int waited;
      waited = 0;
      /* verilator unroll_disable */
      while (host_busy(1) + host_busy(2) + host_busy(3) > 0 && waited < 200000) begin
        core_cycles(100);
        waited += 100;
      end
      if (host_busy(1) + host_busy(2) + host_busy(3) > 0) begin
        report_error("hosts 1 to 3 stopped while host 0 held rsp_ready low");
      end
    end
    host_ready_percent[0] = 100;
    wait_idle(200000, "C3 host 0 released");
    end_scenario();

    // Paths whose node numbers repeat their low digits, line 0 first. With
    // sets taken from plain low bits these need five ways of one set
    // (second review, case C5).
    begin_scenario("C5 line 0 and paths with repeating digits");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      send(h, make_line(0, h, 0), 1);
      send(h, make_line(0, h, 'o11111), 1);
      send(h, make_line(73, h + 4, 'o22222), 1);
      send(h, make_line(511, h + 4, 'o77777), 1);
      send(h, make_line(0, h, 0), 0);
      send(h, make_line(0, h, 'o11111), 0);
      send(h, make_line(73, h + 4, 'o22222), 0);
      send(h, make_line(511, h + 4, 'o77777), 0);
    end
    wait_idle(200000, "C5 repeating paths");
    end_scenario();

    begin_scenario("ENABLE cleared under traffic");
    set_channels(0, 100, 100, 10, 60, 100, 8);
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      random_traffic(h, 50, 0, 8, 30, 0);
    end
    core_cycles(400);
    write_register(REG_CONTROL, 32'h0);
    begin
      int count;
      count = 0;
      while ((outstanding[0].size() + outstanding[1].size() + outstanding[2].size() + outstanding[3].size()) > 0 &&
             count < 40000) begin
        @(posedge clk_core);
        count++;
      end
      if (count >= 40000) begin
        report_error("requests taken before ENABLE was cleared did not complete (interface 7.2)");
      end
    end
    core_cycles(300);
    reg_expect(REG_CONTROL, 0, 32'h1);
    write_register(REG_CONTROL, 32'h1);
    wait_idle(400000, "ENABLE set again");
    end_scenario();
  endtask

  // ==========================================================================
  // Design review findings
  // ==========================================================================
  int l4_pairs;

  // Two L4 write-backs of one host under one L5 node close together
  longint l4_closest;

  task automatic count_l4_pairs(int window);
    l4_pairs = 0;
    l4_closest = -1;
    foreach (l4_write_address[i]) begin
      for (int j = i - 1; j >= 0; j--) begin
        if (l4_write_address[j] == (l4_write_address[i] ^ 32'h4)) begin
          if (l4_closest < 0 || l4_write_cycle[i] - l4_write_cycle[j] < l4_closest) begin
            l4_closest = l4_write_cycle[i] - l4_write_cycle[j];
          end
          if (l4_write_cycle[i] - l4_write_cycle[j] <= window) begin
            l4_pairs++;
          end
          break;
        end
      end
    end
  endtask

  function automatic int level_writes(int level);
    int count;
    count = 0;
    foreach (node_writes[address]) begin
      if (address_level(address) == level) begin
        count += node_writes[address];
      end
    end
    return count;
  endfunction

  task automatic run_r1();
    begin_scenario("R1 two children of one L5 node merged");
    // pairs of sibling granules, many L5 nodes so that L4 nodes leave the slice
    /* verilator unroll_disable */
    for (int round = 0; round < 1; round++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 20; p++) begin
        /* verilator unroll_disable */
        for (int h = 0; h < HOSTS; h++) begin
          visit(h, 64 + 5 * p, 0, 1, 4);
          visit(h, 64 + 5 * p, 1, 1, 4);
        end
      end
    end
    wait_idle(600000, "R1");
    verify_all("R1 verify");
    count_l4_pairs(200);
    $display("  L4 write-backs %0d, sibling pairs written within 200 cycles %0d, closest pair %0d cycles apart",
             level_writes(4), l4_pairs, l4_closest);
    if (l4_pairs == 0) begin
      report_note("R1: no two sibling L4 write-backs were seen close together; merging is not visible at the ports");
    end
    end_scenario();
  endtask

  task automatic run_r2();
    begin_scenario("R2 three pending nodes in one node-cache set");
    // L5 nodes 64 apart share the low six bits of their number
    /* verilator unroll_disable */
    for (int round = 0; round < 1; round++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 24; p++) begin
        /* verilator unroll_disable */
        for (int h = 0; h < HOSTS; h++) begin
          visit(h, (p % 4) + 64 * (p / 4) + 9, (p + round) % 2, 1, 4);
        end
      end
    end
    wait_idle(600000, "R2");
    verify_all("R2 verify");
    $display("  L4 write-backs %0d, L5 %0d, L6 %0d, L7 %0d", level_writes(4), level_writes(5), level_writes(6),
             level_writes(7));
    report_note("R2: whether three entries were pending in one set at once is not visible at the ports");
    end_scenario();
  endtask

  task automatic run_r3();
    int              waited [2];
    int              injected [2];
    memory_address_t watched [$];
    int              checked;
    begin_scenario("R3 dirty eviction re-fetched at once at L0 and L4");
    // Writes of L0 and L4 nodes are answered late, and one request is sent
    // at a time, so that the re-fetch meets the write still unanswered.
    mem_write_hold[0] = 1500;
    mem_write_hold[4] = 1500;
    write_log.delete();
    waited[0] = 0;
    waited[1] = 0;
    injected[0] = 0;
    injected[1] = 0;
    checked = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 64 && (injected[0] < 8 || injected[1] < 8); p++) begin
      visit(0, 130 + 3 * (p % 32), p % 2, 1, 64);
      while (all_busy() > 0) begin
        @(posedge clk_core);
        while (write_log.size() > 0) begin
          memory_address_t address;
          int              level;
          int              kind;
          address = write_log.pop_front();
          level = address_level(address);
          kind = level == 0 ? 0 : 1;
          if ((level == 0 || level == 4) && node_host(level, address[27:0]) == 0 && injected[kind] < 8) begin
            foreach (written_lines[0][i]) begin
              if (path_address(written_lines[0][i], level) == address) begin
                host_order_t order;
                order.update = 0;
                order.line = written_lines[0][i];
                order.corruption = 0;
                order.fault = 0;
                pending[0].push_front(order);
                watched.push_back(address);
                injected[kind]++;
                break;
              end
            end
          end
          if (injected[0] >= 8) begin
            mem_write_hold[0] = 0;
          end
          if (injected[1] >= 8) begin
            mem_write_hold[4] = 0;
          end
        end
      end

      // a read soon after the write was answered shows that the miss waited
      while (checked < watched.size()) begin
        memory_address_t address;
        address = watched[checked];
        checked++;
        if (refetch_cycle.exists(address) && write_answer_cycle.exists(address) &&
            refetch_cycle[address] - write_answer_cycle[address] < 40) begin
          waited[address_level(address) == 0 ? 0 : 1]++;
        end
      end
    end
    wait_idle(600000, "R3");
    mem_write_hold[0] = 0;
    mem_write_hold[4] = 0;
    $display("  re-fetches injected right after a dirty write-back: L0 %0d, L4 %0d", injected[0], injected[1]);
    $display("  re-fetch reads sent within 40 cycles of the write response: L0 %0d, L4 %0d", waited[0], waited[1]);
    if (injected[0] == 0) begin
      report_error("R3: no dirty L0 write-back seen, so the case was not run");
    end
    if (injected[1] == 0) begin
      report_note("R3: no dirty L4 write-back of host 0 seen, so the L4 case was not run");
    end
    verify_all("R3 verify");
    end_scenario();
  endtask

  task automatic run_r4();
    begin_scenario("R4 merges during a close and a retire");
    // every host updates under the same few L5 nodes at the same time
    set_channels(0, 100, 100, 10, 40, 100, 6);
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 15; p++) begin
        /* verilator unroll_disable */
        for (int h = 0; h < HOSTS; h++) begin
          visit(h, 300 + (p % 3) + 7 * (p / 3) * (round % 2), round % 2, 1, 2);
        end
      end
    end
    wait_idle(600000, "R4");
    verify_all("R4 verify");
    report_note("R4: the cycle in which a merge meets a close is not visible at the ports; the outcome is checked");
    end_scenario();
  endtask

  task automatic run_r6();
    begin_scenario("R6 write-heavy stream filling sets with dirty blocks");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 240; i++) begin
        send(h, make_line(420 + h, h, 8 * $urandom_range(1023) + $urandom_range(7)), 1);
        if (i % 10 == 9) begin
          send(h, pick_written(h), 0);
        end
      end
    end
    wait_idle(800000, "R6");
    $display("  L0 write-backs %0d, L1 %0d, L2 %0d", level_writes(0), level_writes(1), level_writes(2));
    end_scenario();
  endtask

  task automatic run_r7();
    begin_scenario("R7 four simultaneous conflict-free lock requests");
    set_channels(0, 100, 100, 20, 20, 100, 4);
    /* verilator unroll_disable */
    for (int round = 0; round < 12; round++) begin
      /* verilator unroll_disable */
      for (int h = 0; h < HOSTS; h++) begin
        send(h, make_line(480 + 8 * h + round % 8, h + 4 * (round / 8), 8 * round), 1);
      end
      wait_idle(100000, "R7");
    end
    report_note("R7: the grant bound is asserted inside the design; the bench only creates the traffic");
    end_scenario();
  endtask

  task automatic run_r5();
    begin_scenario("R5 key rewritten under traffic");
    set_channels(0, 100, 100, 10, 40, 100, 6);
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        send(h, make_line(500 + h, h, i), 1);
      end
    end
    wait_idle(100000, "R5 warm-up");
    trace_keys = 1;
    fork
      begin
        /* verilator unroll_disable */
        for (int h = 0; h < HOSTS; h++) begin
          /* verilator unroll_disable */
          for (int i = 0; i < 400; i++) begin
            send(h, make_line(500 + h, h, $urandom_range(15)), $urandom_range(1));
          end
        end
      end
      begin
        core_cycles(200);
        /* verilator unroll_disable */
        for (int round = 0; round < 3; round++) begin
          /* verilator unroll_disable */
          for (int h = 0; h < HOSTS; h++) begin
            logic [63:0] key;
            key = {$urandom(), $urandom()} | 64'h1;
            write_register(REG_KEY_SLICE_0 + 12'(8 * h), key[31:0]);
            write_register(REG_KEY_SLICE_0 + 12'(8 * h + 4), key[63:32]);
          end
        end
      end
    join
    wait_idle(200000, "R5");
    trace_keys = 0;
    end_scenario();
  endtask

  task automatic run_review_lock();
    set_channels(10, 80, 80, 10, 80, 80, 10);
    power_up();
    configure();
    run_r7();
    set_channels(10, 80, 80, 10, 80, 80, 10);
    run_r1();
    run_r2();
    run_r4();
  endtask

  task automatic run_review();
    run_review_lock();
    set_channels(10, 80, 80, 10, 80, 80, 10);
    run_r3();
    set_channels(10, 70, 70, 10, 100, 70, 12);
    run_r6();
    run_r5();
  endtask

  task automatic run_review_cache();
    set_channels(10, 80, 80, 10, 80, 80, 10);
    power_up();
    configure();
    run_r3();
    set_channels(10, 70, 70, 10, 100, 70, 12);
    run_r6();
    run_r5();
  endtask

  // ==========================================================================
  // Tampered nodes and lines
  // ==========================================================================
  // A node written back and not read since is outside the engine.
  function automatic bit known_outside(memory_address_t address);
    if (!node_last_write.exists(address)) begin
      return 0;
    end
    return !node_last_read.exists(address) || node_last_read[address] < node_last_write[address];
  endfunction

  task automatic run_faults();
    set_channels(0, 100, 100, 10, 60, 100, 8);
    power_up();
    configure();

    begin_scenario("tampered lines give MISMATCH");
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      send(i % 4, make_line(7, i % 4, 16 * i), 1);
    end
    wait_idle(100000, "lines");
    /* verilator unroll_disable */
    for (int i = 0; i < 48; i++) begin
      send(i % 4, pick_written(i % 4), 0, i % 3);
    end
    wait_idle(100000, "tampered lines");
    end_scenario();

    // one line in each of 200 granules, so whole paths leave the slice
    begin_scenario("build and evict paths");
    /* verilator unroll_disable */
    for (int p = 0; p < 100; p++) begin
      /* verilator unroll_disable */
      for (int h = 0; h < HOSTS; h++) begin
        visit(h, p * 3 % 512, 0, 1, 4096);
        visit(h, p * 3 % 512, 1, 1, 4096);
      end
    end
    wait_idle(800000, "build paths");
    wait_memory_quiet(400, 100000);
    end_scenario();

    /* verilator unroll_disable */
    for (int level = 0; level <= 4; level++) begin
      int            host;
      line_address_t line;
      bit            found;
      memory_address_t target;
      begin_scenario($sformatf("TREE_FAULT for a tampered L%0d node", level));
      host = level % HOSTS;
      found = 0;
      foreach (written_lines[host][i]) begin
        if (!found) begin
          bit outside;
          outside = 1;
          /* verilator unroll_disable */
          for (int k = 0; k <= level; k++) begin
            outside = outside && known_outside(path_address(written_lines[host][i], k));
          end
          if (outside) begin
            found = 1;
            line = written_lines[host][i];
          end
        end
      end
      if (!found) begin
        report_note($sformatf("no written line of host %0d has its path up to L%0d outside the engine; case not run",
                              host, level));
        if (level == 0) begin
          report_error("no L0 node was written back after 200 granules, so no fault case could be run");
        end
        end_scenario();
        continue;
      end
      target = path_address(line, level);
      tamper_node(target, $urandom_range(511));
      send(host, line, 0, 0, 1);
      wait_idle(100000, "fault");
      send(host, line, 0, 0, 1);
      send(host, line, 1, 0, 1);
      wait_idle(100000, "fault again");
      restore_node(target);
      send(host, line, 0);
      send(host, line, 1);
      send(host, line, 0);
      wait_idle(100000, "after restore");
      end_scenario();
    end
    report_note("tampered L5 to L7 nodes are not run here: the write-back case of an L5 node follows");

    // The L4 write-back under a failing L5 node, for the slice that the
    // partition's bench watches and for the host of the worked example
    writeback_fault_case(0);
    writeback_fault_case(1);
  endtask

  // ==========================================================================
  // Stress
  // ==========================================================================
  task automatic run_stress();
    int stress_count;
    if (!$value$plusargs("requests=%d", stress_count)) begin
      stress_count = 100;
    end
    set_channels(25, 50, 50, 5, 120, 50, 20);
    mem_slow_percent = 5;
    mem_slow_latency = 500;
    power_up();
    configure();
    begin_scenario("random traffic with backpressure");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      random_traffic(h, stress_count, 0, 48, 55, 8);
    end
    wait_idle(1500000, "stress");
    verify_all("stress verify");
    end_scenario();

    // The ports take a pad request or a memory beat in about one cycle of
    // twenty. A stream of hits then queues pad requests inside every slice,
    // and the misses and write-backs among them queue memory requests.
    begin_scenario("pad and memory requests held back");
    set_channels(0, 100, 100, 5, 60, 100, 10);
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        send(h, make_line(96 + h, h, i), 1);
      end
    end
    wait_idle(100000, "hot lines");
    mem_ready_percent = 5;
    crypto_ready_percent = 5;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < stress_count / 2; i++) begin
        int roll;
        roll = $urandom_range(19);
        if (roll == 0) begin
          send(h, make_line(100 + $urandom_range(11), h + 4 * $urandom_range(1), $urandom_range(32767)), 1);
        end
        else if (roll == 1) begin
          send(h, make_line(96 + h, h, $urandom_range(15)), 1);
        end
        else begin
          send(h, make_line(96 + h, h, $urandom_range(15)), 0);
        end
      end
    end
    wait_idle(100000, "pad and memory requests held back");
    end_scenario();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Hosts present a request in the first cycle after rst_core_n rises
  task automatic first_cycle_requests();
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      send(h, make_line(11, h, 3), 0);
    end
  endtask

  task automatic after_core_reset(line_address_t probe [HOSTS]);
    reg_expect(REG_CONTROL, 0, 32'h1);
    configure();
    wait_idle(40000, "first requests after core reset");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      send(h, probe[h], 0);
    end
    wait_idle(40000, "state empty after core reset");
  endtask

  task automatic traffic_for(int cycles, int count = 120);
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      random_traffic(h, count, 0, 16, 50, 5);
    end
    core_cycles(cycles);
  endtask

  // Both resets fall together 0.1 ns after the clk_reg edge that takes a
  // CONTROL write of ENABLE, each held for its minimum length. The core side
  // leaves reset before the next clk_reg edge, so it meets the register
  // side still holding the request, as at power-up.
  task automatic resets_behind_write();
    logic [31:0] unused;
    bit          done;
    fork
      reg_access(1, REG_CONTROL, 32'h1, unused, done);
      begin
        wait (reg_req === 1'b1);
        @(posedge clk_reg);
        #0.1;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        core_reset({$urandom(), $urandom()});
        fork
          #(4.0 * period_ns) rst_core_n = 1'b1;
          #(4.0 * reg_period_ns) rst_reg_n = 1'b1;
        join
      end
    join
  endtask

  // CONTROL reads 0 and no host request is taken until software writes it
  task automatic disabled_until_control(line_address_t probe [HOSTS]);
    bit written;
    written = 0;
    fork
      begin
        reg_expect(REG_CONTROL, 0, 32'h1);
        write_keys();
        written = 1;
        write_register(REG_CONTROL, 32'h1);
      end
      begin
        bit reported;
        reported = 0;
        while (!written) begin
          @(negedge clk_core);
          /* verilator unroll_disable */
          for (int h = 0; h < HOSTS; h++) begin
            if (!written && !reported && host_req_ready[h]) begin
              report_error($sformatf("host%0d req_ready high after both resets before CONTROL was written (interface 7.2, 8.1)",
                                     h));
              reported = 1;
            end
          end
        end
      end
    join
    wait_idle(40000, "first requests after both resets");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      send(h, probe[h], 0);
    end
    wait_idle(40000, "state empty after both resets");
  endtask

  // Whether a host's req_ready showed ENABLE after a write's request and
  // before rst_core_n fell, and whether rst_core_n fell ahead of the clk_reg
  // edge that can first take the request
  task automatic watch_core_cut(output bit enabled_before, output bit fell_before_take);
    realtime take;
    enabled_before = 0;
    wait (reg_req === 1'b1);
    take = $realtime + reg_period_ns / 2.0;
    while (rst_core_n) begin
      @(negedge clk_core or negedge rst_core_n);
      /* verilator unroll_disable */
      for (int h = 0; h < HOSTS; h++) begin
        if (rst_core_n && host_req_ready[h]) begin
          enabled_before = 1;
        end
      end
    end
    fell_before_take = $realtime < take;
  endtask

  task automatic run_resets();
    line_address_t probe [HOSTS];
    logic [31:0]   value;
    bit            done;

    begin_scenario("both resets at minimum length from the start state");
    set_channels(10, 80, 80, 10, 60, 80, 8);
    report_note("the start state of the flops is the simulator's; gate-level runs start from random states");
    fork
      power_up();
      begin
        @(posedge rst_core_n);
        first_cycle_requests();
      end
      begin
        @(posedge rst_reg_n);
        reg_access(0, REG_ID, 0, value, done, 1);
        if (!done || value != ID_VALUE) begin
          report_error($sformatf("ID read in the first cycle after reset gave 0x%08h done %0d (interface 7.2, 8.1)",
                                 value, done));
        end
      end
    join
    configure();
    wait_idle(40000, "first requests");
    end_scenario();

    begin_scenario("core reset alone in mid-traffic");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      probe[h] = host_line(make_line(2, h, 9), h);
      send(h, probe[h], 1);
    end
    traffic_for(3000);
    fork
      begin
        core_reset_pulse($urandom_range(12, 5));
        first_cycle_requests();
      end
      begin
        core_cycles(2);
        reg_access(0, REG_ID, 0, value, done);
        if (!done || value != ID_VALUE) begin
          report_error($sformatf("ID read across a core reset gave 0x%08h done %0d (interface 8.1)", value, done));
        end
      end
    join
    after_core_reset(probe);
    end_scenario();

    begin_scenario("register reset alone in mid-traffic");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      send(h, probe[h], 1);
    end
    traffic_for(1000, 40);
    fork
      begin
        reg_access(1, REG_CONTROL, 1, value, done);
      end
      begin
        repeat ($urandom_range(4, 1)) @(posedge clk_reg);
        reg_reset_pulse($urandom_range(9, 4));
      end
    join
    begin
      int answered;
      bit busy;
      answered = answers[0] + answers[1] + answers[2] + answers[3];
      busy = all_busy() > 0;
      reg_access(0, REG_ID, 0, value, done, 1);
      if (!done || value != ID_VALUE) begin
        report_error($sformatf("ID read in the first cycle after rst_reg_n gave 0x%08h done %0d (interface 8.1)",
                               value, done));
      end
      reg_expect(REG_CONTROL, 1, 32'h1);
      core_cycles(500);
      if (busy && answers[0] + answers[1] + answers[2] + answers[3] == answered) begin
        report_error("host traffic stopped after a register reset alone (interface 8.1)");
      end
    end
    wait_idle(800000, "after register reset");
    verify_all("after register reset, verify");
    end_scenario();

    begin_scenario("core reset at minimum length alone");
    traffic_for(1500);
    core_reset_pulse(4);
    first_cycle_requests();
    after_core_reset(probe);
    end_scenario();

    begin_scenario("register reset at minimum length alone");
    traffic_for(800, 40);
    reg_reset_pulse(4);
    reg_access(0, REG_CONTROL, 0, value, done, 1);
    if (!done || value[0] != 1'b1) begin
      report_error($sformatf("CONTROL read in the first cycle after rst_reg_n gave 0x%08h done %0d (interface 8.1)",
                             value, done));
    end
    wait_idle(800000, "after register reset");
    end_scenario();

    begin_scenario("both resets at minimum length together");
    traffic_for(1500);
    fork
      core_reset_pulse(4);
      reg_reset_pulse(4);
    join
    first_cycle_requests();
    after_core_reset(probe);
    end_scenario();

    begin_scenario("both resets overlapping, register reset first");
    traffic_for(1000);
    fork
      reg_reset_pulse(4);
      begin
        core_cycles($urandom_range(30, 2));
        core_reset_pulse(4);
      end
    join
    first_cycle_requests();
    after_core_reset(probe);
    end_scenario();

    begin_scenario("both resets overlapping, core reset first");
    traffic_for(1000);
    fork
      core_reset_pulse(6);
      begin
        core_cycles(3);
        reg_reset_pulse(5);
      end
    join
    first_cycle_requests();
    after_core_reset(probe);
    end_scenario();

    begin_scenario("both resets at minimum length behind a taken register write");
    traffic_for(1000);
    fork
      resets_behind_write();
      begin
        @(posedge rst_core_n);
        first_cycle_requests();
      end
    join
    disabled_until_control(probe);
    end_scenario();
  endtask

  // ==========================================================================
  // Reset in every cycle of a register transfer
  // ==========================================================================
  task automatic run_crossing();
    logic [31:0] value;
    bit          done;
    logic [31:0] control;
    int          seen_before;
    int          waiting;
    set_channels(0, 100, 100, 10, 40, 100, 8);
    power_up();
    configure();
    control = 1;
    seen_before = 0;
    waiting = 0;

    /* verilator unroll_disable */
    for (int kind = 0; kind < 2; kind++) begin
      begin_scenario(kind == 0 ? "core reset in each cycle of a register transfer"
                               : "register reset in each cycle of a register transfer");
      /* verilator unroll_disable */
      for (int offset = 0; offset < 72; offset++) begin
        logic [31:0] written;
        logic [31:0] previous;
        bit          enabled_before;
        bit          fell_before_take;
        written = ~control & 1;
        previous = control;
        enabled_before = 0;
        fell_before_take = 0;
        fork
          begin
            reg_access(1, REG_CONTROL, written, value, done);
          end
          begin
            wait (reg_req === 1'b1);
            core_cycles(offset);
            if (kind == 0) begin
              core_reset_pulse(4);
            end
            else begin
              reg_reset_pulse(4);
            end
          end
          begin
            if (kind == 0 && written[0]) begin
              watch_core_cut(enabled_before, fell_before_take);
            end
          end
        join
        if (kind == 1) begin
          reg_access(0, REG_ID, 0, value, done, 1);
        end
        else begin
          reg_access(0, REG_ID, 0, value, done);
        end
        if (!done || value != ID_VALUE) begin
          report_error($sformatf("offset %0d: ID read after the reset gave 0x%08h done %0d (interface 8.1)",
                                 offset, value, done));
        end
        reg_access(0, REG_CONTROL, 0, value, done);
        if (!done) begin
          report_error($sformatf("offset %0d: CONTROL read after the reset did not complete (interface 8.1)", offset));
        end
        else if (kind == 0 && value[0] != 1'b0 && value[0] != written[0]) begin
          report_error($sformatf("offset %0d: CONTROL 0x%08h after a core reset (interface 8.1)", offset, value));
        end
        else if (kind == 0 && enabled_before && value[0] != 1'b0) begin
          report_error($sformatf("offset %0d: a write of ENABLE seen before a core reset took effect again after it (interface 8.1)",
                                 offset));
        end
        else if (kind == 0 && fell_before_take && value[0] != written[0]) begin
          report_error($sformatf("offset %0d: a write waiting across a core reset was lost, CONTROL 0x%08h (interface 8.1)",
                                 offset, value));
        end
        else if (kind == 1 && value[0] != previous[0] && value[0] != written[0]) begin
          report_error($sformatf("offset %0d: CONTROL 0x%08h after a register reset (interface 8.1)", offset, value));
        end
        control = value & 1;
        control_state = int'(control);
        seen_before += int'(enabled_before);
        waiting += int'(fell_before_take);
      end
      if (kind == 0) begin
        $display("  writes of ENABLE seen on req_ready before the reset %0d, waiting across it %0d", seen_before,
                 waiting);
      end
      end_scenario();
    end

    begin_scenario("engine works after the reset sweep");
    configure();
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      random_traffic(h, 60, 0, 4, 50, 5);
    end
    wait_idle(200000, "after sweep");
    end_scenario();
  endtask

  // ==========================================================================
  // Shared-level evictions
  // ==========================================================================
  // Host 0 updates one line below each listed L5 node, one request at a time.
  // Even L5 nodes with child 0 share one L4 set of slice 0, so from the fifth
  // granule on every fill writes back a dirty L4 node and retires an
  // INCREMENT. L6 nodes 24 and 56 meet L7 node 0 in one node-cache set, and
  // L6 nodes 27 and 59 meet L7 node 3 in another, so the order below evicts
  // dirty L5, L6 and L7 nodes whose ancestors have already left the cache.
  task automatic shared_steps(int nodes [$], int offset);
    foreach (nodes[i]) begin
      send(0, make_line(nodes[i], 0, 8 * (offset + i)), 1);
      wait_idle(100000, $sformatf("update below L5 node %0d", nodes[i]));
    end
  endtask

  // Only host 0 runs, so the tampered node is fetched for the READ of the
  // request below and never met by an INCREMENT.
  task automatic shared_fault(int level);
    line_address_t   line;
    bit              found;
    memory_address_t target;
    begin_scenario($sformatf("TREE_FAULT for a tampered L%0d node", level));
    found = 0;
    foreach (written_lines[0][i]) begin
      if (!found) begin
        bit outside;
        outside = 1;
        /* verilator unroll_disable */
        for (int k = 0; k <= level; k++) begin
          outside = outside && known_outside(path_address(written_lines[0][i], k));
        end
        if (outside) begin
          found = 1;
          line = written_lines[0][i];
        end
      end
    end
    if (!found) begin
      report_error($sformatf("no written line of host 0 has its path up to L%0d outside the engine", level));
      end_scenario();
      return;
    end
    target = path_address(line, level);
    tamper_node(target, $urandom_range(511));
    send(0, line, 0, 0, 1);
    wait_idle(100000, "shared fault");
    send(0, line, 0, 0, 1);
    send(0, line, 1, 0, 1);
    wait_idle(100000, "shared fault again");
    restore_node(target);
    send(0, line, 0);
    send(0, line, 1);
    send(0, line, 0);
    wait_idle(100000, "after restore");
    end_scenario();
  endtask

  // In each round the hosts update one line each under one even L5 node, a
  // cycle apart, in an order that turns every round. Child h (h + 4 in odd
  // passes) of these nodes falls into one L4 set of slice h, so from the
  // fifth round of a pass on the four slices write back sibling L4 nodes
  // and their INCREMENTs meet in one lock entry. Fixed latencies keep the
  // slices in step. The verify of an unwritten line adds one READ, so that
  // the entries merged into move around the table from round to round.
  task automatic sibling_write_backs();
    begin_scenario("INCREMENTs of four slices merged in one lock entry");
    set_channels(0, 100, 100, 20, 20, 100, 4);
    crypto_latency_min = 4;
    /* verilator unroll_disable */
    for (int round = 0; round < 64; round++) begin
      int pass;
      int node;
      pass = round / 16;
      node = 32 * (round % 16);
      /* verilator unroll_disable */
      for (int k = 0; k < HOSTS; k++) begin
        int h;
        h = (round + pass + k) % HOSTS;
        send(h, make_line(node, h + 4 * (pass % 2), 8 * round), 1);
        core_cycles(1);
      end
      send(round % HOSTS, make_line(2 * round + 1, round % HOSTS, 0), 0);
      wait_idle(100000, $sformatf("updates below L5 node %0d", node));
    end

    // A pass fetches again the L4 nodes written back two passes before, and
    // these verifies fetch some of those written back in the last two.
    /* verilator unroll_disable */
    for (int round = 32; round < 64; round++) begin
      if (round % 16 < 4) begin
        /* verilator unroll_disable */
        for (int h = 0; h < HOSTS; h++) begin
          send(h, make_line(32 * (round % 16), h + 4 * ((round / 16) % 2), 8 * round), 0);
        end
      end
    end
    wait_idle(100000, "verify after merged INCREMENTs");
    end_scenario();
  endtask

  task automatic run_evictions();
    set_channels(0, 100, 60, 10, 40, 60, 6);
    power_up();
    configure();

    // Write responses come late, so that a node fetched soon after its
    // write-back meets the write still unanswered (interface 4.3). L0 writes
    // are held longest, so that an L4 write behind one takes the second
    // entry of the slice's write-back buffer.
    mem_write_hold[0] = 3000;
    mem_write_hold[4] = 1000;
    /* verilator unroll_disable */
    for (int k = 5; k < 8; k++) begin
      mem_write_hold[k] = 4000;
    end

    begin_scenario("dirty L5 node evicted below an uncached L6 node");
    shared_steps('{192, 66, 68, 70, 72, 448, 0}, 0);
    end_scenario();

    begin_scenario("dirty L7 node evicted into the root");
    shared_steps('{98, 130, 216, 472}, 16);
    end_scenario();
    shared_fault(7);

    begin_scenario("dirty L5 node evicted below uncached L6 and L7 nodes");
    shared_steps('{196, 74, 76, 78, 80, 218, 474, 216, 472, 452, 4}, 32);
    end_scenario();

    shared_fault(5);

    begin_scenario("dirty L6 node evicted below an uncached L7 node");
    shared_steps('{448, 82, 84, 86, 88, 96, 160, 504, 248, 198, 0}, 48);
    end_scenario();

    // The fifth granule of each host writes back the first one's path, which
    // the VERIFY behind it fetches again at once.
    begin_scenario("path fetched again while its write-back is unanswered");
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 5; i++) begin
        send(h, make_line(320 + 2 * i, h, 8 * i), 1);
      end
      send(h, make_line(320, h, 0), 0);
    end
    wait_idle(100000, "fetch behind a write-back");
    end_scenario();

    begin_scenario("shared evictions, verify");
    verify_all("shared evictions, verify");
    end_scenario();

    sibling_write_backs();
  endtask

  // ==========================================================================
  // Write-back of a dirty L4 node under a failing L5 node
  // ==========================================================================
  // Lines A and B of host 1 lie under L4 nodes X (0x2D9) and Y (0x2DD),
  // children 1 and 5 of L5 node N (0x5B). The lines that evict X and Y fill
  // L4 sets 2 and 3 of the slice under L5 nodes outside N's node-cache set,
  // and keep their L3 nodes in L3 sets 2 and 3, away from those of A and B.
  // Host 2 evicts N through other L5 nodes of its node-cache set (27).
  // +host=h moves A, B and the fills to host h, and the evictions of N to
  // host 3 where h is 2.
  localparam line_address_t FAILED_LINE_A = 27'h16CCA2C;
  localparam line_address_t FAILED_LINE_B = 27'h16E9C34;

  int shared_set_nodes [12] = '{27, 59, 123, 155, 187, 219, 251, 283, 315, 379, 411, 443};

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_PASS:         return "PASS";
      STATUS_MAC_MISMATCH: return "MISMATCH";
      STATUS_TREE_FAULT:   return "TREE_FAULT";
      default:             return "UNWRITTEN";
    endcase
  endfunction

  // Unwritten line below L4 node 16 * tag + 8 + host (set 2) or + 12 + host (set 3)
  function automatic line_address_t set_line(int host, int l4_set, int tag, int index);
    return host_line(make_line(2 * tag + 1, 4 * (l4_set % 2), 4096 * l4_set + 512 * (index % 8) + 3), host);
  endfunction

  // One request at a time, so that every memory read belongs to it
  task automatic answer_of(int host, line_address_t line, bit update, output host_answer_t answer);
    send(host, line, update);
    wait_idle(100000, "single request");
    answer = last_answer[host];
  endtask

  task automatic replay_verify(int host, line_address_t line, line_t data, logic [63:0] mac,
                               output host_answer_t answer);
    host_order_t order;
    order.update = 0;
    order.line = line;
    order.corruption = 0;
    order.fault = 0;
    order.replay = 1;
    order.replay_data = data;
    order.replay_mac = mac;
    pending[host].push_back(order);
    wait_idle(100000, "replay");
    answer = last_answer[host];
  endtask

  // Host 1 fills other L4 nodes of the target's set until the target is
  // written back. While its L5 node is corrupt, every request whose fill
  // fetched that node must end in TREE_FAULT with the target kept, and the
  // loop stops after the second such request.
  task automatic evict_l4(int host, memory_address_t target, int l4_set, int tag_base, bit corrupt, string step);
    memory_address_t parent;
    int unsigned     writes;
    int              failed;
    int              sent;
    bit              written;
    parent = node_address(5, target[27:0] >> 3);
    writes = node_writes.exists(target) ? node_writes[target] : 0;
    failed = 0;
    sent = 0;
    written = 0;
    /* verilator unroll_disable */
    while (sent < 12 && !written && failed < 2) begin
      longint        start;
      line_address_t line;
      host_answer_t  answer;
      start = core_cycle;
      line = set_line(host, l4_set, tag_base + sent, sent);
      answer_of(host, line, 0, answer);
      sent++;
      written = node_writes.exists(target) && node_writes[target] != writes;
      if (corrupt && node_last_read.exists(parent) && node_last_read[parent] >= start) begin
        failed++;
        if (answer.status != STATUS_TREE_FAULT) begin
          report_error($sformatf("%s: VERIFY of line 0x%07h needed the write-back of L4 node 0x%0h, whose L5 node 0x%0h fails its check, and answered %s with counter %0d; expected TREE_FAULT (interface 3.3, 6.4)",
                                 step, line, target[27:0], parent[27:0], status_name(answer.status), answer.counter));
        end
      end
    end
    $display("  %s: L4 node 0x%0h after %0d fills of its set: %0d write-backs failed, node %s", step, target[27:0],
             sent, failed, written ? "written back" : "still cached");
    if (corrupt && written) begin
      report_error($sformatf("%s: L4 node 0x%0h was written back while its L5 node 0x%0h fails its check (interface 6.4)",
                             step, target[27:0], parent[27:0]));
    end
    if (corrupt && failed == 0) begin
      report_error($sformatf("%s: no fill chose L4 node 0x%0h, so the failed write-back was not run", step, target[27:0]));
    end
    if (!corrupt && !written) begin
      report_error($sformatf("%s: L4 node 0x%0h was not written back after %0d fills of its set", step, target[27:0], sent));
    end
  endtask

  task automatic run_writeback_fault();
    int host;
    if (!$value$plusargs("host=%d", host)) begin
      host = 1;
    end
    writeback_fault_case(host);
  endtask

  task automatic writeback_fault_case(int host);
    int              other;
    line_address_t   line_a;
    line_address_t   line_b;
    memory_address_t node_n;
    memory_address_t node_x;
    memory_address_t node_y;
    memory_address_t path [5];
    line_t           copies [5];
    line_t           data_a;
    logic [63:0]     mac_a;
    host_answer_t    answer;
    int              shared_next;
    other = host == 2 ? 3 : 2;
    line_a = host_line(FAILED_LINE_A, host);
    line_b = host_line(FAILED_LINE_B, host);
    node_n = path_address(line_a, 5);
    node_x = path_address(line_a, 4);
    node_y = path_address(line_b, 4);
    set_channels(0, 100, 100, 10, 60, 100, 8);
    power_up();
    configure();

    begin_scenario("path of line A and L5 node N written back");
    answer_of(host, line_a, 1, answer);
    evict_l4(host, node_x, 2, 'h30, 0, "first eviction");
    shared_next = 0;
    /* verilator unroll_disable */
    while (shared_next < 6 && !node_writes.exists(node_n)) begin
      send(other, make_line(shared_set_nodes[shared_next], other, 8 * shared_next), 0);
      wait_idle(100000, "N evicted");
      shared_next++;
    end
    if (!node_writes.exists(node_n)) begin
      report_error("L5 node 0x5b was not written back after six L5 nodes of its node-cache set");
    end

    // copies of A's nodes and A's MAC under counter 1
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      path[k] = path_address(line_a, k);
      copies[k] = copy_node(path[k]);
    end
    data_a = line_data[line_a];
    mac_a = line_mac(data_a, line_a, 1, current_key(host));
    end_scenario();

    // N comes back clean and leaves the node cache without a write
    begin_scenario("lines A and B updated, N evicted clean");
    send(host, line_a, 1);
    send(host, line_b, 1);
    wait_idle(100000, "updates of A and B");
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      send(other, make_line(shared_set_nodes[shared_next], other, 8 * shared_next), 0);
      wait_idle(100000, "N evicted again");
      shared_next++;
    end
    end_scenario();

    begin_scenario("dirty L4 nodes X and Y evicted under a corrupt N");
    tamper_node(node_n, $urandom_range(511));
    evict_l4(host, node_x, 2, 'h40, 1, "corrupt N");
    evict_l4(host, node_y, 3, 'h40, 1, "corrupt N");
    restore_node(node_n);
    end_scenario();

    begin_scenario("line B and a replay of line A after N is put back");
    answer_of(host, line_b, 0, answer);
    $display("  VERIFY of line B after N was put back answered %s with counter %0d", status_name(answer.status),
             answer.counter);
    if (!(answer.status == STATUS_PASS && answer.counter == 1) && answer.status != STATUS_TREE_FAULT) begin
      report_error($sformatf("VERIFY of line B after N was put back answered %s with counter %0d, expected PASS with counter 1 or TREE_FAULT (interface 3.3)",
                             status_name(answer.status), answer.counter));
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      put_back_node(path[k], copies[k]);
    end
    replay_verify(host, line_a, data_a, mac_a, answer);
    $display("  replay of line A after N was put back answered %s with counter %0d", status_name(answer.status),
             answer.counter);
    if (!(answer.status == STATUS_MAC_MISMATCH && answer.counter == 2) && answer.status != STATUS_TREE_FAULT) begin
      report_error($sformatf("replay of line A after N was put back: its MAC under counter 1 answered %s with counter %0d, expected MISMATCH with counter 2 or TREE_FAULT (interface 3.3)",
                             status_name(answer.status), answer.counter));
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      restore_node(path[k]);
    end
    end_scenario();

    // The kept write-backs go through once N checks again.
    begin_scenario("write-backs of X and Y retried");
    evict_l4(host, node_x, 2, 'h50, 0, "retry");
    evict_l4(host, node_y, 3, 'h50, 0, "retry");
    answer_of(host, line_a, 0, answer);
    $display("  VERIFY of line A after the retries answered %s with counter %0d", status_name(answer.status),
             answer.counter);
    answer_of(host, line_b, 0, answer);
    $display("  VERIFY of line B after the retries answered %s with counter %0d", status_name(answer.status),
             answer.counter);
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      put_back_node(path[k], copies[k]);
    end
    replay_verify(host, line_a, data_a, mac_a, answer);
    $display("  replay of line A after the retries answered %s with counter %0d", status_name(answer.status),
             answer.counter);
    if (!(answer.status == STATUS_MAC_MISMATCH && answer.counter == 2) && answer.status != STATUS_TREE_FAULT) begin
      report_error($sformatf("replay of line A after the retries: its MAC under counter 1 answered %s with counter %0d, expected MISMATCH with counter 2 or TREE_FAULT (interface 3.3)",
                             status_name(answer.status), answer.counter));
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      restore_node(path[k]);
    end
    end_scenario();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    errors = 0;
    notes = 0;
    scramble_headers = 0;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      next_tag[h] = 6'($urandom());
    end
    $display("ite_tb: test %s seed %0d clk_core %0.3f ns clk_reg %0.1f ns", test_name, seed, period_ns, reg_period_ns);
    case (test_name)
      "workload": run_workload();
      "basic":    run_basic();
      "review":       run_review();
      "review_lock":  run_review_lock();
      "review_cache": run_review_cache();
      "faults":   run_faults();
      "stress":   run_stress();
      "resets":   run_resets();
      "crossing": run_crossing();
      "evictions": run_evictions();
      "writeback_fault": run_writeback_fault();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(200);
    finish_bench();
  end

endmodule
