// ----------------------------------------------------------------------------
// ite_top_tb.sv : top-level unit testbench with slice stand-ins
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ite_top_tb;

  import top_test_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  always #0.588 clk_core = !clk_core;
  always #5.0   clk_reg  = !clk_reg;

  int cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         host_req_valid [4];
  logic         host_req_ready [4];
  logic         host_rsp_valid [4];
  logic [63:0]  host_rsp_header [4];
  logic [255:0] host_rsp_data [4];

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

  initial begin
    for (int host = 0; host < 4; host++) begin
      host_req_valid[host] = 1'b0;
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  ite dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_reg            (clk_reg),
    .rst_reg_n          (rst_reg_n),
    .host0_req_valid    (host_req_valid[0]),
    .host0_req_ready    (host_req_ready[0]),
    .host0_req_header   (64'd0),
    .host0_req_data     (256'd0),
    .host0_rsp_valid    (host_rsp_valid[0]),
    .host0_rsp_ready    (1'b1),
    .host0_rsp_header   (host_rsp_header[0]),
    .host0_rsp_data     (host_rsp_data[0]),
    .host1_req_valid    (host_req_valid[1]),
    .host1_req_ready    (host_req_ready[1]),
    .host1_req_header   (64'd0),
    .host1_req_data     (256'd0),
    .host1_rsp_valid    (host_rsp_valid[1]),
    .host1_rsp_ready    (1'b1),
    .host1_rsp_header   (host_rsp_header[1]),
    .host1_rsp_data     (host_rsp_data[1]),
    .host2_req_valid    (host_req_valid[2]),
    .host2_req_ready    (host_req_ready[2]),
    .host2_req_header   (64'd0),
    .host2_req_data     (256'd0),
    .host2_rsp_valid    (host_rsp_valid[2]),
    .host2_rsp_ready    (1'b1),
    .host2_rsp_header   (host_rsp_header[2]),
    .host2_rsp_data     (host_rsp_data[2]),
    .host3_req_valid    (host_req_valid[3]),
    .host3_req_ready    (host_req_ready[3]),
    .host3_req_header   (64'd0),
    .host3_req_data     (256'd0),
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
    .scan_in            (20'd0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // DRAM model
  // ==========================================================================
  // Responses leave in any order once due, except that requests to one
  // address keep their order.
  typedef struct {
    logic [63:0]  header;
    logic [511:0] data;
    int           due;
  } memory_op_t;

  memory_op_t   memory_ops [$];
  logic [511:0] memory [logic [31:0]];
  int           dram_ready_pct = 70;
  int           dram_latency_min = 4;
  int           dram_latency_max = 40;
  int           dram_response_pct = 75;
  logic [63:0]  write_header;
  logic [255:0] write_low;
  bit           write_open;
  bit           second_rsp;
  logic [63:0]  second_header;
  logic [255:0] second_data;
  int           source_beats [5];
  int           walker_reads;
  int           walker_writes;
  bit           trace_walker = 0;
  logic [31:0]  watched_read = '1;
  logic [31:0]  watched_write = '1;
  int           watched_reads;
  int           watched_writes;
  logic [31:0]  tampered_address = '1;
  int           tampered_reads;
  int           walker_level_reads [8];
  int           walker_level_writes [8];
  logic [63:0]  top_key = '0;

  function automatic logic [511:0] memory_read(input logic [31:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return initial_line(address);
  endfunction

  initial begin
    mem_req_ready  = 1'b0;
    mem_rsp_valid  = 1'b0;
    mem_rsp_header = '0;
    mem_rsp_data   = '0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      memory_ops.delete();
      write_open     = 1'b0;
      second_rsp     = 1'b0;
      mem_req_ready <= 1'b0;
      mem_rsp_valid <= 1'b0;
    end
    else begin
      // requests
      if (mem_req_valid && mem_req_ready) begin
        logic [2:0]  source;
        logic [31:0] address;
        source  = mem_req_header[9:7];
        address = mem_req_header[41:10];
        source_beats[source]++;
        check(mem_req_header[63:42] == '0, "memory header upper bits zero");
        if (mem_req_header[0] && !mem_req_header[1]) begin
          check(!write_open, "write beat 0 after an open write");
          write_open   = 1'b1;
          write_header = mem_req_header;
          write_low    = mem_req_data;
        end
        else if (mem_req_header[0]) begin
          memory_op_t op;
          check(write_open && write_header[41:2] == mem_req_header[41:2], "write beat 1 follows its beat 0");
          write_open = 1'b0;
          op.header  = mem_req_header;
          op.data    = {mem_req_data, write_low};
          op.due     = cycle + $urandom_range(dram_latency_min, dram_latency_max);
          memory_ops.push_back(op);
          if (source == 3'd4) begin
            walker_writes++;
            if (op.header[41:10] == watched_write) begin
              watched_writes++;
            end
            walker_level_writes[op.header[40:38]]++;
            if (trace_walker) begin
              $display("walker write %0t level %0d node %0d", $time, mem_req_header[40:38], mem_req_header[18:10]);
            end
          end
        end
        else begin
          memory_op_t op;
          check(!write_open, "read inside a write");
          op.header = mem_req_header;
          op.data   = '0;
          op.due    = cycle + $urandom_range(dram_latency_min, dram_latency_max);
          memory_ops.push_back(op);
          if (source == 3'd4) begin
            bit write_in_flight;
            write_in_flight = 1'b0;
            for (int index = 0; index < memory_ops.size() - 1; index++) begin
              if (memory_ops[index].header[0] && memory_ops[index].header[41:10] == address) begin
                write_in_flight = 1'b1;
              end
            end
            check(!write_in_flight, "walker read waits for its own write response");
            check(memory.exists(address) || write_in_flight,
                  $sformatf("walker reads only written nodes (level %0d node %0d)", address[30:28], address[8:0]));
            walker_reads++;
            if (address == watched_read) begin
              watched_reads++;
            end
            if (address == tampered_address) begin
              tampered_reads++;
            end
            walker_level_reads[address[30:28]]++;
            if (trace_walker) begin
              $display("walker read %0t level %0d node %0d", $time, mem_req_header[40:38], mem_req_header[18:10]);
            end
          end
        end
      end
      else if (write_open) begin
        check(mem_req_valid && mem_req_header[1], "write beat 1 shown right after beat 0");
      end
      mem_req_ready <= $urandom_range(0, 99) < dram_ready_pct;

      // responses
      mem_rsp_valid <= 1'b0;
      if (second_rsp) begin
        mem_rsp_valid  <= 1'b1;
        mem_rsp_header <= second_header;
        mem_rsp_data   <= second_data;
        second_rsp      = 1'b0;
      end
      else if (memory_ops.size() > 0 && $urandom_range(0, 99) < dram_response_pct) begin
        int eligible [$];
        eligible.delete();
        for (int index = 0; index < memory_ops.size(); index++) begin
          bit older;
          older = 1'b0;
          for (int earlier = 0; earlier < index; earlier++) begin
            if (memory_ops[earlier].header[41:10] == memory_ops[index].header[41:10]) begin
              older = 1'b1;
            end
          end
          if (!older && memory_ops[index].due <= cycle) begin
            eligible.push_back(index);
          end
        end
        if (eligible.size() > 0) begin
          int         pick;
          memory_op_t op;
          pick = eligible[$urandom_range(0, eligible.size() - 1)];
          op   = memory_ops[pick];
          memory_ops.delete(pick);
          mem_rsp_valid <= 1'b1;
          if (op.header[0]) begin
            memory[op.header[41:10]] = op.data;
            mem_rsp_header <= op.header & ~64'd2;
            mem_rsp_data   <= '0;
          end
          else begin
            logic [511:0] line;
            line = memory_read(op.header[41:10]);
            mem_rsp_header <= op.header;
            mem_rsp_data   <= line[255:0];
            second_rsp      = 1'b1;
            second_header   = op.header | 64'd2;
            second_data     = line[511:256];
          end
        end
      end
    end
  end

  // every response is taken
  always @(posedge clk_core) begin
    if (mem_rsp_valid && rst_core_n) begin
      check(mem_rsp_ready, "memory response taken");
    end
  end

  // ==========================================================================
  // Crypto model, pads in request order
  // ==========================================================================
  typedef struct {
    logic [63:0] pad;
    int          due;
  } pad_op_t;

  pad_op_t pad_ops [$];
  int      crypto_ready_pct = 70;
  int      pad_latency_min = 3;
  int      pad_latency_max = 30;
  int      last_due;
  int      pad_requests [5];

  initial begin
    crypto_req_ready = 1'b0;
    crypto_rsp_valid = 1'b0;
    crypto_rsp_pad   = '0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pad_ops.delete();
      crypto_req_ready <= 1'b0;
      crypto_rsp_valid <= 1'b0;
      last_due          = 0;
    end
    else begin
      if (crypto_req_valid && crypto_req_ready) begin
        pad_op_t op;
        op.pad   = pad_of(crypto_req_counter, crypto_req_address);
        op.due   = cycle + $urandom_range(pad_latency_min, pad_latency_max);
        pad_requests[crypto_req_address[31:28] == 4'hF ? int'(crypto_req_address[21:20]) : 4]++;
        op.due   = op.due < last_due ? last_due : op.due;
        last_due = op.due;
        pad_ops.push_back(op);
      end
      crypto_req_ready <= $urandom_range(0, 99) < crypto_ready_pct;
      crypto_rsp_valid <= 1'b0;
      if (pad_ops.size() > 0 && pad_ops[0].due <= cycle) begin
        pad_op_t op;
        op = pad_ops.pop_front();
        crypto_rsp_valid <= 1'b1;
        crypto_rsp_pad   <= op.pad;
      end
    end
  end

  always @(posedge clk_core) begin
    if (crypto_rsp_valid && rst_core_n) begin
      check(crypto_rsp_ready, "pad taken");
    end
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================
  logic         mem_held;
  logic [63:0]  mem_held_header;
  logic [255:0] mem_held_data;
  logic         crypto_held;
  logic [87:0]  crypto_held_request;
  int           core_edges_after_reset;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_held               <= 1'b0;
      crypto_held            <= 1'b0;
      core_edges_after_reset <= 0;
    end
    else begin
      core_edges_after_reset <= core_edges_after_reset + 1;
      if (mem_held) begin
        check(mem_req_valid && mem_req_header == mem_held_header && mem_req_data == mem_held_data,
              "memory request held until taken");
      end
      if (crypto_held) begin
        check(crypto_req_valid && {crypto_req_counter, crypto_req_address} == crypto_held_request,
              "pad request held until taken");
      end
      mem_held            <= mem_req_valid && !mem_req_ready;
      mem_held_header     <= mem_req_header;
      mem_held_data       <= mem_req_data;
      crypto_held         <= crypto_req_valid && !crypto_req_ready;
      crypto_held_request <= {crypto_req_counter, crypto_req_address};
      if (core_edges_after_reset < 3) begin
        check(!mem_rsp_ready && !crypto_rsp_ready, "ready low up to the third edge after reset");
      end
      if (core_edges_after_reset == 7) begin
        check(mem_rsp_ready && crypto_rsp_ready, "ready high at the eighth edge after reset");
      end
    end
  end

  // outputs low while the core is in reset
  always @(negedge clk_core) begin
    #0.1;
    if (!rst_core_n) begin
      check(!mem_req_valid && !mem_rsp_ready && !crypto_req_valid && !crypto_rsp_ready,
            "memory and crypto outputs low in reset");
    end
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================
  int reg_ack_cycles;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int wait_cycles;
    done = 1'b0;
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= wdata;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 200 && rst_reg_n);
    if (reg_ack) begin
      reg_ack_cycles = wait_cycles;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    // the host side is reset together with the port
    if (!rst_reg_n) begin
      wait (rst_reg_n);
      return;
    end
    if (!reg_ack) begin
      return;
    end
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (reg_ack && wait_cycles < 200);
    done = !reg_ack;
  endtask

  task automatic reg_write_check(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          done;
    reg_access(1'b1, address, wdata, rdata, done);
    check(done, $sformatf("register write 0x%03x done", address));
  endtask

  task automatic reg_read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    bit          done;
    reg_access(1'b0, address, 32'd0, rdata, done);
    check(done && rdata == expected, $sformatf("register read 0x%03x gave 0x%08x, expected 0x%08x", address,
                                               rdata, expected));
  endtask

  task automatic set_key(input int index, input logic [63:0] key);
    reg_write_check(12'h010 + 12'(8 * index), key[31:0]);
    reg_write_check(12'h014 + 12'(8 * index), key[63:32]);
    if (index == 0) begin
      top_key = key;
    end
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(length);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // the counters are cleared only with the tree, by a core reset
  task automatic clear_counters();
    for (int node = 0; node < 512; node++) begin
      for (int child = 0; child < 8; child++) begin
        granted_increments[node][child] = 0;
        completed_sum[node][child]      = 0;
      end
    end
  endtask

  task automatic clear_lock_model();
    for (int host = 0; host < 4; host++) begin
      read_expected[host].delete();
      completions[host].delete();
      lock_queue[host].delete();
    end
  endtask

  task automatic wait_locks(input int limit, input string what);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 1'b0;
      for (int host = 0; host < 4; host++) begin
        if (lock_pending[host] != 0 || lock_queue[host].size() != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      core_cycles(1);
      waited++;
    end
    check(waited < limit, $sformatf("%s: lock requests granted", what));
  endtask

  // every granted increment of every child has come back
  task automatic wait_completions(input int limit, input string what);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 1'b0;
      for (int node = 0; node < 512; node++) begin
        for (int child = 0; child < 8; child++) begin
          if (completed_sum[node][child] != granted_increments[node][child]) begin
            busy = 1'b1;
          end
        end
      end
      for (int host = 0; host < 4; host++) begin
        if (read_expected[host].size() != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      core_cycles(8);
      waited += 8;
    end
    check(waited < limit, $sformatf("%s: all completions returned", what));
  endtask

  function automatic lock_request_t increment_of(input int node, input int child);
    return '{1'b1, 9'(node), 3'(child)};
  endfunction

  function automatic lock_request_t read_of(input int node, input int child);
    return '{1'b0, 9'(node), 3'(child)};
  endfunction

  task automatic stop_traffic();
    for (int host = 0; host < 4; host++) begin
      mem_traffic[host]    = 1'b0;
      crypto_traffic[host] = 1'b0;
    end
  endtask

  task automatic drain_traffic(input string what);
    int waited;
    stop_traffic();
    waited = 0;
    while (waited < 4000) begin
      bit busy;
      busy = 1'b0;
      for (int host = 0; host < 4; host++) begin
        if (mem_issued[host] != mem_completed[host] || crypto_issued[host] != crypto_checked[host]) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      core_cycles(1);
      waited++;
    end
    check(waited < 4000, $sformatf("%s: memory and pad traffic drained", what));
  endtask

  task automatic clear_traffic_counts();
    for (int host = 0; host < 4; host++) begin
      mem_issued[host]     = 0;
      mem_completed[host]  = 0;
      crypto_issued[host]  = 0;
      crypto_checked[host] = 0;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_registers();
    reg_read_check(12'h000, 32'h1E7E_0100);
    check(reg_ack_cycles <= 5, $sformatf("register access acknowledged in %0d cycles", reg_ack_cycles));
    reg_read_check(12'h004, 32'd0);
    reg_write_check(12'h004, 32'h0000_0003);
    reg_read_check(12'h004, 32'd1);
    core_cycles(4);
    for (int host = 0; host < 4; host++) begin
      check(slice_enable[host] == 1'b1, $sformatf("slice %0d sees ENABLE", host));
    end
    for (int host = 0; host < 4; host++) begin
      key_changes[host] = 0;
    end
    for (int index = 1; index <= 4; index++) begin
      logic [63:0] key;
      key = {32'hA5A5_0000 + 32'(index), 32'h1234_5670 + 32'(index)};
      set_key(index, key);
      core_cycles(4);
      check(slice_key[index-1] == key, $sformatf("slice %0d key committed", index - 1));
      check(key_changes[index-1] == 1, $sformatf("slice %0d key changed once, in one cycle", index - 1));
    end
    set_key(0, 64'hC0FF_EE00_1234_5679);
    for (int address = 12'h010; address <= 12'h034; address += 4) begin
      reg_read_check(12'(address), 32'd0);
    end
    reg_write_check(12'h040, 32'hFFFF_FFFF);
    reg_read_check(12'h040, 32'd0);
    reg_read_check(12'h100, 32'd0);
    reg_read_check(12'h006, 32'd0);
    reg_write_check(12'h008, 32'hFFFF_FFFF);
    reg_read_check(12'h004, 32'd1);
    reg_write_check(12'h004, 32'd0);
    core_cycles(4);
    check(slice_enable[2] == 1'b0, "ENABLE cleared");
    reg_write_check(12'h004, 32'd1);
    // a low half alone changes nothing
    reg_write_check(12'h018, 32'hDEAD_BEEF);
    core_cycles(4);
    check(slice_key[0] == {32'hA5A5_0001, 32'h1234_5671}, "low half alone does not commit");
    reg_write_check(12'h01C, 32'hA5A5_0001);
    core_cycles(4);
    check(slice_key[0] == {32'hA5A5_0001, 32'hDEAD_BEEF}, "high half commits the shadow");
  endtask

  task automatic test_traffic(input int cycles, input int write_pct);
    clear_traffic_counts();
    for (int host = 0; host < 4; host++) begin
      mem_traffic[host]    = 1'b1;
      mem_write_pct[host]  = write_pct;
      crypto_traffic[host] = 1'b1;
    end
    core_cycles(cycles);
    drain_traffic("mixed traffic");
    for (int host = 0; host < 4; host++) begin
      check(mem_completed[host] > 20, $sformatf("slice %0d memory traffic ran (%0d)", host, mem_completed[host]));
      check(crypto_checked[host] > 20, $sformatf("slice %0d pads returned (%0d)", host, crypto_checked[host]));
    end
  endtask

  task automatic test_fairness();
    int beats_earlier [5];
    int pads_earlier [5];
    int total;
    dram_ready_pct    = 100;
    dram_response_pct = 100;
    dram_latency_min  = 2;
    dram_latency_max  = 6;
    clear_traffic_counts();
    for (int host = 0; host < 4; host++) begin
      mem_traffic[host]   = 1'b1;
      mem_write_pct[host] = 50;
    end
    crypto_ready_pct = 100;
    pad_latency_min  = 2;
    pad_latency_max  = 6;
    for (int host = 0; host < 4; host++) begin
      crypto_traffic[host] = 1'b1;
    end
    core_cycles(200);
    for (int source = 0; source < 5; source++) begin
      beats_earlier[source] = source_beats[source];
      pads_earlier[source]  = pad_requests[source];
    end
    core_cycles(3000);
    total = 0;
    for (int source = 0; source < 4; source++) begin
      total += pad_requests[source] - pads_earlier[source];
    end
    for (int source = 0; source < 4; source++) begin
      int share;
      share = 1000 * (pad_requests[source] - pads_earlier[source]) / (total == 0 ? 1 : total);
      check(share > 220 && share < 280, $sformatf("pad requester %0d share %0d per mille of %0d", source, share,
                                                  total));
    end
    check(total > 2400, $sformatf("crypto port busy under load (%0d requests in 3000 cycles)", total));
    total = 0;
    for (int source = 0; source < 4; source++) begin
      total += source_beats[source] - beats_earlier[source];
    end
    for (int source = 0; source < 4; source++) begin
      int share;
      share = 1000 * (source_beats[source] - beats_earlier[source]) / (total == 0 ? 1 : total);
      check(share > 220 && share < 280, $sformatf("requester %0d share %0d per mille of %0d beats", source, share,
                                                  total));
    end
    check(total > 2400, $sformatf("memory port busy under load (%0d beats in 3000 cycles)", total));
    drain_traffic("fairness");
    crypto_ready_pct  = 70;
    pad_latency_min   = 3;
    pad_latency_max   = 30;
    dram_ready_pct    = 70;
    dram_response_pct = 75;
    dram_latency_min  = 4;
    dram_latency_max  = 40;
  endtask

  // two children of one slice, and one child twice, merged behind a busy head
  task automatic test_merge();
    int base;
    clear_lock_model();
    lock_queue[1].push_back(increment_of(300, 1));
    core_cycles(2);
    lock_queue[0].push_back(increment_of(17, 0));
    lock_queue[0].push_back(increment_of(17, 4));
    lock_queue[0].push_back(increment_of(17, 0));
    wait_locks(2000, "merge");
    wait_completions(20000, "merge");
    base = 0;
    for (int index = 0; index < completions[0].size(); index++) begin
      if (completions[0][index].node == 9'd17) begin
        base++;
        check(completions[0][index].child == 3'd0 ? completions[0][index].count == 4'd2
                                                  : completions[0][index].count == 4'd1,
              "merge: count of each child in one entry");
      end
    end
    check(base == 2, $sformatf("merge: one completion for each child (%0d)", base));
    check(completed_sum[17][0] == 2 && completed_sum[17][4] == 1, "merge: counts of both children");
    // read the counters back
    lock_queue[0].push_back(read_of(17, 0));
    lock_queue[0].push_back(read_of(17, 4));
    wait_locks(2000, "merge read");
    wait_completions(20000, "merge read");
  endtask

  // three pending nodes in one set of the node cache
  task automatic test_one_set();
    int nodes [3] = '{5, 37, 69};
    int writes;
    clear_lock_model();
    writes = walker_level_writes[5];
    // B and C cached and dirty first
    lock_queue[2].push_back(increment_of(37, 2));
    lock_queue[3].push_back(increment_of(69, 7));
    wait_locks(2000, "one set warm");
    wait_completions(20000, "one set warm");
    // then A, B and C pending in that order
    lock_queue[1].push_back(increment_of(5, 1));
    lock_queue[1].push_back(increment_of(37, 5));
    lock_queue[1].push_back(increment_of(69, 1));
    lock_queue[2].push_back(increment_of(37, 2));
    wait_locks(4000, "one set");
    wait_completions(40000, "one set");
    for (int index = 0; index < 3; index++) begin
      lock_queue[1].push_back(read_of(nodes[index], 1));
    end
    lock_queue[2].push_back(read_of(37, 2));
    lock_queue[3].push_back(read_of(69, 7));
    wait_locks(4000, "one set read");
    wait_completions(40000, "one set read");
    check(walker_level_writes[5] > writes, "one set: dirty nodes evicted from the set");
  endtask

  // random requests on nodes that collide in the node cache
  typedef int pool_t [12];

  task automatic test_stress(input int requests, input pool_t pool, input bit upper_levels);
    for (int host = 0; host < 4; host++) begin
      mem_traffic[host]    = 1'b1;
      mem_write_pct[host]  = 30;
      crypto_traffic[host] = 1'b1;
    end
    for (int count = 0; count < requests; count++) begin
      int host;
      int node;
      int child;
      host  = $urandom_range(0, 3);
      node  = pool[$urandom_range(0, 11)];
      child = host + 4 * $urandom_range(0, 1);
      if ($urandom_range(0, 9) == 0) begin
        lock_queue[host].push_back(read_of(node, child));
      end
      else begin
        lock_queue[host].push_back(increment_of(node, child));
      end
    end
    wait_locks(400000, "stress");
    wait_completions(400000, "stress");
    // every counter read back
    for (int index = 0; index < 12; index++) begin
      for (int child = 0; child < 8; child++) begin
        lock_queue[child % 4].push_back(read_of(pool[index], child));
      end
    end
    wait_locks(400000, "stress read");
    wait_completions(400000, "stress read");
    drain_traffic("stress");
    $display("stress: walker reads %0d, walker writes %0d", walker_reads, walker_writes);
    for (int level = 5; level < 8; level++) begin
      $display("stress: level %0d, %0d reads, %0d writes", level, walker_level_reads[level],
               walker_level_writes[level]);
      if (upper_levels) begin
        check(walker_level_writes[level] > 0, $sformatf("stress: level %0d written back", level));
        check(walker_level_reads[level] > 0, $sformatf("stress: level %0d fetched", level));
      end
    end
  endtask

  // register accesses across resets
  task automatic test_resets();
    logic [31:0] rdata;
    bit          done;

    // core reset in the middle of a write, at several offsets
    for (int offset = 0; offset < 48; offset++) begin
      fork
        begin
          reg_access(1'b1, 12'h004, 32'd1, rdata, done);
        end
        begin
          core_cycles(offset);
          core_reset(4);
        end
      join
      check(done, $sformatf("write completes across a core reset at %0d", offset));
      reg_access(1'b0, 12'h004, 32'd0, rdata, done);
      check(done && rdata[31:1] == '0, $sformatf("CONTROL read after a core reset at %0d", offset));
    end

    // access in the first cycle after a core reset
    core_reset(4);
    reg_read_check(12'h000, 32'h1E7E_0100);
    reg_read_check(12'h004, 32'd0);
    core_cycles(4);
    check(slice_key[1] == '0, "core reset clears the keys");

    // register-side reset in the middle of an access
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          reg_access(1'b1, 12'h004, 32'd1, rdata, done);
        end
        begin
          repeat (offset) @(posedge clk_reg);
          @(negedge clk_reg);
          rst_reg_n = 1'b0;
          repeat (4) @(posedge clk_reg);
          @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end
      join
      // the next access starts in the first cycle after the reset
      reg_read_check(12'h000, 32'h1E7E_0100);
      reg_access(1'b0, 12'h004, 32'd0, rdata, done);
      check(done && rdata[31:1] == '0, $sformatf("CONTROL read after a register reset at %0d", offset));
      reg_write_check(12'h004, 32'd0);
      reg_read_check(12'h004, 32'd0);
    end

    // both resets together, then an access at once
    fork
      core_reset(6);
      begin
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (4) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    reg_read_check(12'h000, 32'h1E7E_0100);
    reg_read_check(12'h004, 32'd0);
  endtask

  // a tampered L6 node in memory faults only its own subtree
  task automatic test_tamper_subtree();
    logic [31:0] address;
    int          node6;
    int          reads_before;
    int          pool [12] = '{192, 448, 0, 216, 472, 248, 504, 256, 200, 456, 223, 479};
    node6 = -1;
    for (int candidate = 24; candidate < 32 && node6 < 0; candidate++) begin
      if (memory.exists({1'b0, 3'd6, 19'd0, 9'(candidate)})) begin
        node6 = candidate;
      end
    end
    check(node6 >= 0, "tamper subtree: an L6 node in memory");
    if (node6 < 0) begin
      return;
    end
    address = {1'b0, 3'd6, 19'd0, 9'(node6)};
    memory[address][60] = !memory[address][60];
    tampered_address = address;
    reads_before     = tampered_reads;
    for (int node = 8 * node6; node < 8 * node6 + 8; node++) begin
      node_unchecked[node] = 1'b1;
    end
    // first only nodes outside the subtree, so that nodes inside it that are
    // still cached and dirty are evicted against the tampered parent
    for (int count = 0; count < 300; count++) begin
      int host;
      int node;
      host = $urandom_range(0, 3);
      node = pool[$urandom_range(0, 11)];
      if (node / 8 != node6) begin
        lock_queue[host].push_back(increment_of(node, host + 4 * $urandom_range(0, 1)));
      end
    end
    for (int count = 0; count < 40; count++) begin
      int host;
      host = $urandom_range(0, 3);
      lock_queue[host].push_back(increment_of(8 * node6 + $urandom_range(0, 7), host + 4 * $urandom_range(0, 1)));
    end
    wait_locks(400000, "tamper subtree");
    wait_completions(400000, "tamper subtree");
    for (int index = 0; index < 12; index++) begin
      for (int child = 0; child < 8; child++) begin
        lock_queue[child % 4].push_back(read_of(pool[index], child));
      end
    end
    wait_locks(400000, "tamper subtree read");
    wait_completions(400000, "tamper subtree read");
    $display("tamper subtree: L6 node %0d read %0d times, %0d fault completions", node6,
             tampered_reads - reads_before, faults_seen[0] + faults_seen[1] + faults_seen[2] + faults_seen[3]);
    check(tampered_reads > reads_before, "tamper subtree: tampered node fetched");
    memory[address][60] = !memory[address][60];
  endtask

  // one lock request at a time, each waited for
  task automatic lock_step(input lock_request_t request, input string what);
    if (trace_walker) begin
      $display("step %s", what);
    end
    lock_queue[request.child % 4].push_back(request);
    wait_locks(4000, what);
    wait_completions(40000, what);
  endtask

  // A dirty L5 node is evicted while its L6 parent is out of the cache and
  // tampered in memory. The steps follow the replacement order from a reset,
  // so that the eviction, not a later fetch, meets the failed check.
  task automatic test_eviction_fault();
    int faults_before;
    core_reset(4);
    clear_lock_model();
    clear_counters();
    core_cycles(80);
    set_key(0, 64'h5EED_F00D_2468_ACE1);
    lock_step(increment_of(192, 0), "eviction fault: 192");
    lock_step(increment_of(448, 0), "eviction fault: 448");
    lock_step(increment_of(0, 0), "eviction fault: 0 evicts 192 and writes L6 24");
    check(memory.exists({1'b0, 3'd6, 19'd0, 9'd24}), "eviction fault: L6 24 written");
    lock_step(increment_of(192, 0), "eviction fault: 192 again");
    lock_step(increment_of(450, 0), "eviction fault: 450");
    lock_step(increment_of(8, 0), "eviction fault: 8 evicts L6 24");
    memory[{1'b0, 3'd6, 19'd0, 9'd24}][60] = !memory[{1'b0, 3'd6, 19'd0, 9'd24}][60];
    watched_read   = {1'b0, 3'd6, 19'd0, 9'd24};
    watched_write  = {1'b0, 3'd5, 19'd0, 9'd192};
    watched_reads  = 0;
    watched_writes = 0;
    lock_step(increment_of(32, 0), "eviction fault: 32");
    lock_step(increment_of(64, 0), "eviction fault: 64 evicts 192");
    check(watched_reads == 1 && watched_writes == 0,
          $sformatf("eviction fault: L6 24 read %0d times, L5 192 written %0d times", watched_reads,
                    watched_writes));
    faults_before = faults_seen[0];
    expect_faults = 1'b1;
    lock_step(read_of(192, 0), "eviction fault: read 192");
    read_expected[0].delete();
    expect_faults = 1'b0;
    check(faults_seen[0] == faults_before + 1, "eviction fault: later read of the dropped node faults");
    watched_read  = '1;
    watched_write = '1;
  endtask

  // a core reset in mid traffic clears the tree
  task automatic test_core_reset_traffic();
    clear_traffic_counts();
    for (int host = 0; host < 4; host++) begin
      mem_traffic[host]    = 1'b1;
      mem_write_pct[host]  = 30;
      crypto_traffic[host] = 1'b1;
    end
    lock_queue[0].push_back(increment_of(5, 0));
    lock_queue[1].push_back(increment_of(37, 1));
    core_cycles(300);
    core_reset(4);
    clear_lock_model();
    clear_counters();
    clear_traffic_counts();
    core_cycles(80);
    reg_write_check(12'h004, 32'd1);
    set_key(0, 64'h0BAD_F00D_1357_9BDF);
    lock_queue[0].push_back(read_of(5, 0));
    lock_queue[1].push_back(read_of(37, 1));
    lock_queue[2].push_back(increment_of(5, 2));
    wait_locks(4000, "after core reset");
    wait_completions(40000, "after core reset");
    core_cycles(500);
    drain_traffic("after core reset");
  endtask

  // a tampered shared node gives fault completions
  task automatic test_tamper();
    logic [31:0] address;
    bit          found;
    clear_lock_model();
    trace_walker = 1'b1;
    // node 101 written back by two later nodes of its set
    lock_queue[3].push_back(increment_of(101, 3));
    lock_queue[3].push_back(increment_of(133, 3));
    lock_queue[3].push_back(increment_of(165, 3));
    wait_locks(4000, "tamper warm");
    wait_completions(40000, "tamper warm");
    address = {1'b0, 3'd5, 19'd0, 9'd101};
    found   = memory.exists(address);
    check(found, "tamper: L5 node written back");
    if (found) begin
      memory[address][3] = !memory[address][3];
      expect_faults = 1'b1;
      lock_queue[3].push_back(read_of(101, 3));
      wait_locks(4000, "tamper");
      core_cycles(3000);
      check(faults_seen[3] == 1, $sformatf("tamper: one fault completion (%0d)", faults_seen[3]));
      expect_faults = 1'b0;
      memory[address][3] = !memory[address][3];
      read_expected[3].delete();
      lock_queue[3].push_back(read_of(101, 3));
      wait_locks(4000, "tamper repaired");
      core_cycles(3000);
    end
    trace_walker = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    stop_traffic();
    clear_lock_model();
    clear_counters();
    for (int host = 0; host < 4; host++) begin
      faults_seen[host] = 0;
    end

    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    core_cycles(8);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    core_cycles(100);

    $display("registers");
    test_registers();
    $display("traffic");
    test_traffic(3000, 30);
    $display("fairness");
    test_fairness();
    $display("merge");
    test_merge();
    $display("one set");
    test_one_set();
    $display("stress");
    test_stress(300, '{5, 37, 69, 101, 133, 197, 229, 261, 453, 485, 200, 456}, 1'b0);
    // L6 and L7 nodes that share node-cache sets 56 to 63
    test_stress(600, '{192, 448, 0, 216, 472, 248, 504, 256, 200, 456, 223, 479}, 1'b1);
    $display("tamper");
    test_tamper();
    $display("tamper subtree");
    test_tamper_subtree();
    $display("core reset in traffic");
    test_core_reset_traffic();
    $display("resets");
    test_resets();
    $display("eviction fault");
    test_eviction_fault();

    $finish(0);
  end

  initial begin
    #2ms;
    check(1'b0, "watchdog");
    $finish(0);
  end

  // the result is the last line printed
  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
