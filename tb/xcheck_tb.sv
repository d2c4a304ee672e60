// ----------------------------------------------------------------------------
// xcheck_tb.sv : four-state check of ite control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;

  always #0.588 clk_core = ~clk_core;

  initial begin
    #3.3;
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

  always @(negedge clk_core) begin
    if (checking) begin
      checks = checks + 1;
      if (^core_controls === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("XCHECK FAIL %0t ns: core control outputs %b", $time, core_controls);
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking && (reg_ack === 1'bx || reg_ack === 1'bz)) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("XCHECK FAIL %0t ns: reg_ack %b", $time, reg_ack);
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
  task register_write(input [11:0] address, input [31:0] data);
    integer count;
    begin
      @(negedge clk_reg);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = address;
      reg_wdata = data;
      count = 0;
      while (reg_ack !== 1'b1 && count < 200) begin
        @(negedge clk_reg);
        count = count + 1;
      end
      reg_req = 1'b0;
      while (reg_ack !== 1'b0 && count < 400) begin
        @(negedge clk_reg);
        count = count + 1;
      end
      if (count >= 200) begin
        failures = failures + 1;
        $display("XCHECK FAIL %0t ns: register write 0x%03h not acknowledged", $time, address);
      end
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

    #100;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;

    register_write(12'h018, 32'h1234_5679);
    register_write(12'h01C, 32'h0BAD_F00D);
    register_write(12'h004, 32'h1);
    fork
      host_request(0, 2'd1, 27'h0000_123);
      host_request(1, 2'd0, 27'h0008_040);
      host_request(2, 2'd1, 27'h0010_007);
      host_request(3, 2'd0, 27'h0018_100);
    join
    repeat (3000) @(posedge clk_core);

    if (failures == 0 && checks > 100) begin
      $display("XCHECK PASS: %0d core cycles checked", checks);
      $finish;
    end
    $display("XCHECK FAIL: %0d failures in %0d checks", failures, checks);
    $fatal(1);
  end

endmodule
