// ----------------------------------------------------------------------------
// xcheck_tb.sv : four-state check of ite control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_reg_n = 1'b1;

  always #0.588 clk_core = ~clk_core;

  // Both resets fall at 0.1 ns, and clk_reg first rises 10.1 ns later
  initial begin
    #10.2;
    clk_reg = 1'b1;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  reg  [3:0]    host_req_valid;
  wire [3:0]    host_req_ready;
  reg  [63:0]   host_req_header [0:3];
  reg  [255:0]  host_req_data [0:3];
  wire [3:0]    host_rsp_valid;
  wire [63:0]   host_rsp_header [0:3];
  wire [255:0]  host_rsp_data [0:3];

  wire          mem_req_valid;
  reg           mem_req_ready;
  wire [63:0]   mem_req_header;
  wire [255:0]  mem_req_data;
  reg           mem_rsp_valid;
  wire          mem_rsp_ready;
  reg  [63:0]   mem_rsp_header;
  reg  [255:0]  mem_rsp_data;

  wire          crypto_req_valid;
  reg           crypto_req_ready;
  wire [55:0]   crypto_req_counter;
  wire [31:0]   crypto_req_address;
  reg           crypto_rsp_valid;
  wire          crypto_rsp_ready;
  reg  [63:0]   crypto_rsp_pad;

  reg           reg_req;
  reg           reg_write;
  reg  [11:0]   reg_addr;
  reg  [31:0]   reg_wdata;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [19:0]   scan_out;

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
    .host0_rsp_ready    (1'b1),
    .host0_rsp_header   (host_rsp_header[0]),
    .host0_rsp_data     (host_rsp_data[0]),
    .host1_req_valid    (host_req_valid[1]),
    .host1_req_ready    (host_req_ready[1]),
    .host1_req_header   (host_req_header[1]),
    .host1_req_data     (host_req_data[1]),
    .host1_rsp_valid    (host_rsp_valid[1]),
    .host1_rsp_ready    (1'b1),
    .host1_rsp_header   (host_rsp_header[1]),
    .host1_rsp_data     (host_rsp_data[1]),
    .host2_req_valid    (host_req_valid[2]),
    .host2_req_ready    (host_req_ready[2]),
    .host2_req_header   (host_req_header[2]),
    .host2_req_data     (host_req_data[2]),
    .host2_rsp_valid    (host_rsp_valid[2]),
    .host2_rsp_ready    (1'b1),
    .host2_rsp_header   (host_rsp_header[2]),
    .host2_rsp_data     (host_rsp_data[2]),
    .host3_req_valid    (host_req_valid[3]),
    .host3_req_ready    (host_req_ready[3]),
    .host3_req_header   (host_req_header[3]),
    .host3_req_data     (host_req_data[3]),
    .host3_rsp_valid    (host_rsp_valid[3]),
    .host3_rsp_ready    (1'b1),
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

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  wire [13:0] core_controls = {host_req_ready, host_rsp_valid, mem_req_valid, mem_rsp_ready,
                               crypto_req_valid, crypto_rsp_ready};
  reg         checking = 1'b0;
  integer     failures = 0;
  integer     checks = 0;
  integer     reported [0:5];
  integer     kind;

  // Each kind of failure is printed five times at most
  function report(input integer failure_kind);
    begin
      failures = failures + 1;
      reported[failure_kind] = reported[failure_kind] + 1;
      report = reported[failure_kind] <= 5;
    end
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (kind = 0; kind < 6; kind = kind + 1) begin
      reported[kind] = 0;
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      checks = checks + 1;
      if (^core_controls === 1'bx) begin
        if (report(0)) begin
          $display("XCHECK FAIL %0t: core control outputs %b", $realtime, core_controls);
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking && (reg_ack === 1'bx || reg_ack === 1'bz)) begin
      if (report(0)) begin
        $display("XCHECK FAIL %0t: reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  // From the second clk_core edge after a core reset falls, ENABLE and every
  // host request ready must stay low until the next register write starts.
  reg         quiet = 1'b0;
  reg         sweeping = 1'b0;
  reg         watching = 1'b0;
  reg         write_open = 1'b0;
  reg  [11:0] write_address;
  reg  [31:0] write_data;
  reg         control_before;
  reg [159:0] shadow_before;
  reg [319:0] active_before;
  reg         reset_before;
  integer     key;

  wire         control_now = dut.\u_reg_port.control_enable ;
  wire [159:0] shadow_now = dut.\u_reg_port.key_shadow ;
  wire [319:0] active_now = dut.\u_reg_port.key_active ;
  wire         core_reset_now = dut.\u_core_reset.reset_out_n ;

  always @(negedge clk_core) begin
    if (quiet && (control_now !== 1'b0 || host_req_ready !== 4'h0)) begin
      if (report(sweeping ? 5 : 1)) begin
        $display("XCHECK FAIL %0t: ENABLE %b host req_ready %b with no register write", $realtime, control_now,
                 host_req_ready);
      end
    end
  end

  // A register changes only by a core reset or by a write to its address
  always @(negedge clk_core) begin
    if (watching) begin
      if (^{control_now, shadow_now, active_now} === 1'bx) begin
        if (report(2)) begin
          $display("XCHECK FAIL %0t: unknown CONTROL or key register", $realtime);
        end
      end
      else begin
        if (control_now !== control_before
            && !((core_reset_now === 1'b0 || reset_before === 1'b0) && control_now === 1'b0)
            && !(write_open && write_address == 12'h004 && control_now === write_data[0])) begin
          if (report(2)) begin
            $display("XCHECK FAIL %0t: ENABLE changed to %b without a register write", $realtime, control_now);
          end
        end
        for (key = 0; key < 5; key = key + 1) begin
          if (shadow_now[32*key +: 32] !== shadow_before[32*key +: 32]
              && !((core_reset_now === 1'b0 || reset_before === 1'b0) && shadow_now[32*key +: 32] === 32'h0)
              && !(write_open && write_address == 12'h010 + 8 * key && shadow_now[32*key +: 32] === write_data)) begin
            if (report(2)) begin
              $display("XCHECK FAIL %0t: key %0d shadow changed to 0x%08h without a register write", $realtime, key,
                       shadow_now[32*key +: 32]);
            end
          end
          if (active_now[64*key +: 64] !== active_before[64*key +: 64]
              && !((core_reset_now === 1'b0 || reset_before === 1'b0) && active_now[64*key +: 64] === 64'h0)
              && !(write_open && write_address == 12'h014 + 8 * key
                   && active_now[64*key +: 64] === {write_data, shadow_before[32*key +: 32]})) begin
            if (report(2)) begin
              $display("XCHECK FAIL %0t: key %0d changed to 0x%016h without a register write", $realtime, key,
                       active_now[64*key +: 64]);
            end
          end
        end
      end
    end
    control_before = control_now;
    shadow_before = shadow_now;
    active_before = active_now;
    reset_before = core_reset_now;
  end

  // Read data held from the core side's access until the register side
  // captures it
  reg        rdata_watch = 1'b0;
  reg [31:0] rdata_held;

  always @(negedge clk_core) begin
    if (rdata_watch && dut.\u_reg_port.core_rdata !== rdata_held) begin
      if (report(3)) begin
        $display("XCHECK FAIL %0t: core_rdata 0x%08h changed from 0x%08h before its capture", $realtime,
                 dut.\u_reg_port.core_rdata , rdata_held);
      end
    end
  end

  always @(posedge clk_reg) begin
    if (rdata_watch && dut.\u_reg_port.core_rdata !== rdata_held) begin
      if (report(3)) begin
        $display("XCHECK FAIL %0t: rdata_q samples core_rdata 0x%08h, loaded as 0x%08h", $realtime,
                 dut.\u_reg_port.core_rdata , rdata_held);
      end
    end
  end

  // ==========================================================================
  // Memory and pad responders
  // ==========================================================================
  reg [63:0] read_header [0:63];
  integer    read_head = 0;
  integer    read_tail = 0;
  integer    rsp_beat = 0;
  reg [63:0] pad_fifo [0:63];
  integer    pad_head = 0;
  integer    pad_tail = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      mem_rsp_valid <= 1'b0;
      crypto_rsp_valid <= 1'b0;
      read_head = 0;
      read_tail = 0;
      rsp_beat = 0;
      pad_head = 0;
      pad_tail = 0;
    end
    else begin
      if (mem_req_valid === 1'b1 && mem_req_ready && (mem_req_header[0] == 1'b0 || mem_req_header[1] == 1'b1)) begin
        read_header[read_tail % 64] = mem_req_header & ~64'h2;
        read_tail = read_tail + 1;
      end
      mem_rsp_valid <= 1'b0;
      if (rsp_beat == 1) begin
        mem_rsp_valid <= 1'b1;
        mem_rsp_header <= read_header[read_head % 64] | 64'h2;
        mem_rsp_data <= 256'h0;
        read_head = read_head + 1;
        rsp_beat = 0;
      end
      else if (read_head != read_tail) begin
        mem_rsp_valid <= 1'b1;
        mem_rsp_header <= read_header[read_head % 64];
        mem_rsp_data <= 256'h0;
        if (read_header[read_head % 64][0]) begin
          read_head = read_head + 1;
        end
        else begin
          rsp_beat = 1;
        end
      end

      if (crypto_req_valid === 1'b1 && crypto_req_ready) begin
        pad_fifo[pad_tail % 64] = {crypto_req_address, crypto_req_counter[31:0]};
        pad_tail = pad_tail + 1;
      end
      crypto_rsp_valid <= 1'b0;
      if (pad_head != pad_tail) begin
        crypto_rsp_valid <= 1'b1;
        crypto_rsp_pad <= pad_fifo[pad_head % 64];
        pad_head = pad_head + 1;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task register_access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    integer count;
    begin
      @(negedge clk_reg);
      quiet = 1'b0;
      write_open = write;
      write_address = address;
      write_data = data;
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      count = 0;
      while (reg_ack !== 1'b1 && count < 200) begin
        @(negedge clk_reg);
        count = count + 1;
      end
      read_data = reg_rdata;
      if (rdata_watch && reg_ack === 1'b1 && reg_rdata !== rdata_held) begin
        if (report(3)) begin
          $display("XCHECK FAIL %0t: register read returns 0x%08h, core side loaded 0x%08h", $realtime, reg_rdata,
                   rdata_held);
        end
      end
      rdata_watch = 1'b0;
      reg_req = 1'b0;
      while (reg_ack !== 1'b0 && count < 400) begin
        @(negedge clk_reg);
        count = count + 1;
      end
      write_open = 1'b0;
      if (count >= 200) begin
        if (report(4)) begin
          $display("XCHECK FAIL %0t: register %s 0x%03h not acknowledged", $realtime, write ? "write" : "read",
                   address);
        end
      end
    end
  endtask

  task register_write(input [11:0] address, input [31:0] data);
    reg [31:0] unused;
    begin
      register_access(1'b1, address, data, unused);
    end
  endtask

  // A write must load its register
  task register_write_check(input [11:0] address, input [31:0] data, input [63:0] expected);
    reg [63:0] value;
    begin
      register_write(address, data);
      if (address == 12'h004) begin
        value = {63'h0, control_now};
      end
      else if (address[2]) begin
        value = active_now[64 * ((address - 12'h014) >> 3) +: 64];
      end
      else begin
        value = {32'h0, shadow_now[32 * ((address - 12'h010) >> 3) +: 32]};
      end
      if (value !== expected) begin
        if (report(4)) begin
          $display("XCHECK FAIL %0t: register 0x%03h holds 0x%016h after its write, expected 0x%016h", $realtime,
                   address, value, expected);
        end
      end
    end
  endtask

  // A CONTROL access whose access cycle is followed, delay cycles later, by
  // rst_core_n low for length cycles
  task cut_access(input write, input integer delay, input integer length);
    reg [31:0] value;
    integer    count;
    real       fall;
    begin
      fork
        register_access(write, 12'h004, 32'h1, value);
        begin
          count = 0;
          @(negedge clk_core);
          while (dut.\u_reg_port.access !== 1'b1 && count < 400) begin
            @(negedge clk_core);
            count = count + 1;
          end
          if (count >= 400) begin
            if (report(4)) begin
              $display("XCHECK FAIL %0t: no core side access for CONTROL", $realtime);
            end
          end
          @(posedge clk_core);
          #0.1;
          if (!write) begin
            rdata_held = dut.\u_reg_port.core_rdata ;
            rdata_watch = 1'b1;
          end
          repeat (delay) @(posedge clk_core);
          #0.3;
          rst_core_n = 1'b0;
          fall = $realtime;
          @(posedge clk_core);
          @(posedge clk_core);
          quiet = 1'b1;
          #(fall + length * 1.176 - $realtime);
          rst_core_n = 1'b1;
        end
      join
      if (!write && value !== 32'h1 && value !== 32'h0) begin
        if (report(3)) begin
          $display("XCHECK FAIL %0t: CONTROL read cut by a core reset returns 0x%08h", $realtime, value);
        end
      end
      repeat (40) @(posedge clk_core);
    end
  endtask

  task host_request(input integer host, input [1:0] opcode, input [26:0] line);
    integer count;
    begin
      @(posedge clk_core);
      host_req_valid[host] <= 1'b1;
      host_req_header[host] <= {24'h0, 6'd5, opcode, 5'h0, line};
      host_req_data[host] <= {8{32'h0123_4567}};
      count = 0;
      @(posedge clk_core);
      while (host_req_ready[host] !== 1'b1 && count < 2000) begin
        @(posedge clk_core);
        count = count + 1;
      end
      host_req_header[host] <= 64'h0;
      @(posedge clk_core);
      while (host_req_ready[host] !== 1'b1 && count < 2000) begin
        @(posedge clk_core);
        count = count + 1;
      end
      host_req_valid[host] <= 1'b0;
    end
  endtask

  integer h;
  integer delay;
  integer length;
  reg [8*16:1] start;

  // Register side that powers up with a CONTROL write of ENABLE pending
  // towards the core side
  initial begin
    if (!$value$plusargs("start=%s", start)) begin
      start = "unknown";
    end
    if (start == "powerup") begin
      dut.\u_reg_port.request_level = 1'b1;
      dut.\u_reg_port.hold_write = 1'b1;
      dut.\u_reg_port.hold_addr = 12'h004;
      dut.\u_reg_port.hold_wdata = 32'h0000_0001;
    end
  end

  initial begin
    host_req_valid = 4'h0;
    for (h = 0; h < 4; h = h + 1) begin
      host_req_header[h] = 64'h0;
      host_req_data[h] = 256'h0;
    end
    mem_req_ready = 1'b1;
    crypto_req_ready = 1'b1;
    mem_rsp_valid = 1'b0;
    mem_rsp_header = 64'h0;
    mem_rsp_data = 256'h0;
    crypto_rsp_valid = 1'b0;
    crypto_rsp_pad = 64'h0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;

    // Both resets at their minimum lengths
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        @(posedge clk_core);
        @(posedge clk_core);
        quiet = 1'b1;
        watching = 1'b1;
        checking = 1'b1;
        #(0.1 + 4 * 1.176 - $realtime);
        rst_core_n = 1'b1;
      end
      #40.0 rst_reg_n = 1'b1;
    join
    repeat (40) @(posedge clk_core);

    register_write_check(12'h018, 32'h1234_5679, 64'h0000_0000_1234_5679);
    register_write_check(12'h01C, 32'h0BAD_F00D, 64'h0BAD_F00D_1234_5679);
    register_write_check(12'h004, 32'h1, 64'h1);
    fork
      host_request(0, 2'd1, 27'h0000_123);
      host_request(1, 2'd0, 27'h0008_040);
      host_request(2, 2'd1, 27'h0010_007);
      host_request(3, 2'd0, 27'h0018_100);
    join
    repeat (3000) @(posedge clk_core);

    // Core reset right after a CONTROL access
    sweeping = 1'b1;
    for (delay = 0; delay < 4; delay = delay + 1) begin
      for (length = 10; length < 14; length = length + 1) begin
        register_write_check(12'h004, 32'h1, 64'h1);
        cut_access(1'b0, delay, length);
        cut_access(1'b1, delay, length);
      end
    end

    if (failures == 0 && checks > 100) begin
      $display("XCHECK PASS: %0d core cycles checked", checks);
      $finish;
    end
    $display("XCHECK FAIL: %0d failures in %0d checks", failures, checks);
    $display("  unknown outputs %0d, ENABLE or ready without a write %0d, register changes %0d, read data %0d",
             reported[0], reported[1], reported[2], reported[3]);
    $display("  accesses %0d, ENABLE after a cut write %0d", reported[4], reported[5]);
    $fatal(1);
  end

endmodule
