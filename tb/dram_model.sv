// ----------------------------------------------------------------------------
// dram_model.sv : DRAM controller model for tree nodes
// ----------------------------------------------------------------------------

module dram_model (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [63:0]  mem_req_header,
  input  logic [255:0] mem_req_data,
  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [63:0]  mem_rsp_header,
  output logic [255:0] mem_rsp_data
);

  import ite_pkg::*;
  import ite_model_pkg::*;
  import bench_pkg::*;

  typedef struct {
    logic [63:0] header;
    line_t       data;
    longint      due;
    longint      order;
  } response_t;

  response_t       waiting [$];
  response_t       sending;
  int              send_beat;
  int              write_in_flight [memory_address_t];
  longint          last_due [memory_address_t];
  longint          cycle;
  longint          order;
  bit              write_open;
  logic [63:0]     write_header;
  logic [255:0]    write_low;

  initial begin
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_header = '0;
    mem_rsp_data = '0;
    send_beat = 0;
    write_open = 0;
    cycle = 0;
    order = 0;
  end

  // ==========================================================================
  // Request checks
  // ==========================================================================
  function automatic bit header_ok(logic [63:0] header);
    memory_address_t address;
    int              level;
    int              source;
    logic [27:0]     number;
    address = header[MEM_ADDR_MSB:MEM_ADDR_LSB];
    level = address_level(address);
    number = address[27:0];
    source = int'(header[MEM_SOURCE_MSB:MEM_SOURCE_LSB]);
    if (header[63:42] != '0) begin
      report_error($sformatf("memory header 0x%016h: bits [63:42] are not zero (interface 4.2)", header));
      return 0;
    end
    if (address[31] || (number >> (24 - 3 * level)) != 0) begin
      report_error($sformatf("memory header 0x%016h: 0x%08h is not a node address (interface 1.2)", header, address));
      return 0;
    end
    if (level <= 4 && source != node_host(level, number)) begin
      report_error($sformatf("memory header 0x%016h: L%0d node of host %0d sent by requester %0d (interface 4.2)",
                             header, level, node_host(level, number), source));
      return 0;
    end
    if (level >= 5 && source != int'(SOURCE_SHARED_WALKER)) begin
      report_error($sformatf("memory header 0x%016h: L%0d node sent by requester %0d (interface 4.2)",
                             header, level, source));
      return 0;
    end
    return 1;
  endfunction

  function automatic void schedule(logic [63:0] header, line_t data, memory_address_t address, bit is_write);
    response_t entry;
    int        latency;
    latency = $urandom_range(mem_latency_max, mem_latency_min);
    if ($urandom_range(99) < mem_slow_percent) begin
      latency = mem_slow_latency;
    end
    if (is_write && mem_write_hold[address_level(address)] > 0) begin
      latency = mem_write_hold[address_level(address)];
    end
    entry.header = header;
    entry.data = data;
    entry.due = cycle + latency;
    if (last_due.exists(address) && entry.due <= last_due[address]) begin
      entry.due = last_due[address] + 1;
    end
    last_due[address] = entry.due;
    entry.order = order++;
    waiting.push_back(entry);
  endfunction

  function automatic void take_read(logic [63:0] header);
    memory_address_t address;
    line_t           data;
    address = header[MEM_ADDR_MSB:MEM_ADDR_LSB];
    mem_reads++;
    if (write_in_flight.exists(address) && write_in_flight[address] > 0) begin
      report_error($sformatf("memory read of L%0d node 0x%0h while its write is unanswered (interface 4.3)",
                             address_level(address), address[27:0]));
    end
    if (!node_writes.exists(address)) begin
      report_error($sformatf("memory read of L%0d node 0x%0h that was never written since reset, so its parent counter is zero (interface 1.4)",
                             address_level(address), address[27:0]));
    end
    if (dram_store.exists(address)) begin
      data = dram_store[address];
    end
    else begin
      data = {16{$urandom()}};
    end
    if (dram_tampered.exists(address) && dram_tampered[address]) begin
      tamper_read[address] = core_cycle;
    end
    node_last_read[address] = core_cycle;
    if (write_answer_cycle.exists(address) && !refetch_cycle.exists(address)) begin
      refetch_cycle[address] = core_cycle;
    end
    schedule(header, data, address, 0);
  endfunction

  function automatic void take_write(logic [63:0] header, line_t node);
    memory_address_t address;
    int              level;
    int              key_index;
    address = header[MEM_ADDR_MSB:MEM_ADDR_LSB];
    level = address_level(address);
    key_index = level <= 4 ? int'(header[MEM_SOURCE_MSB:MEM_SOURCE_LSB]) : TOP_KEY;
    mem_writes++;
    check_node_write(address, node, key_index);
    dram_store[address] = node;
    dram_tampered[address] = 0;
    node_last_write[address] = core_cycle;
    refetch_cycle.delete(address);
    write_log.push_back(address);
    if (level == 4) begin
      l4_write_address.push_back(address);
      l4_write_cycle.push_back(core_cycle);
    end
    if (!write_in_flight.exists(address)) begin
      write_in_flight[address] = 0;
    end
    write_in_flight[address]++;
    schedule(header, '0, address, 1);
  endfunction

  // ==========================================================================
  // Channel
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    if (!reset_n) begin
      mem_req_ready <= 1'b0;
      mem_rsp_valid <= 1'b0;
      waiting.delete();
      write_in_flight.delete();
      last_due.delete();
      send_beat = 0;
      write_open = 0;
    end
    else begin
      // request side
      if (write_open && !(mem_req_valid && mem_req_header[MEM_WRITE_BIT] && mem_req_header[MEM_BEAT_BIT])) begin
        report_error($sformatf("memory write 0x%016h: second beat does not follow the first (interface 4.1)", write_header));
        write_open = 0;
      end
      if (mem_req_valid && mem_req_ready) begin
        mem_last_activity = core_cycle;
        if (header_ok(mem_req_header)) begin
          if (!mem_req_header[MEM_WRITE_BIT]) begin
            if (mem_req_header[MEM_BEAT_BIT]) begin
              report_error($sformatf("memory read 0x%016h with the beat bit set (interface 4.2)", mem_req_header));
            end
            take_read(mem_req_header);
          end
          else if (!mem_req_header[MEM_BEAT_BIT]) begin
            write_open = 1;
            write_header = mem_req_header;
            write_low = mem_req_data;
          end
          else if (!write_open || mem_req_header != (write_header | 64'h2)) begin
            report_error($sformatf("memory write beat 1 0x%016h without its first beat (interface 4.1)", mem_req_header));
          end
          else begin
            write_open = 0;
            take_write(write_header, {mem_req_data, write_low});
          end
        end
      end
      mem_req_ready <= ($urandom_range(99) < mem_ready_percent);

      // response side
      if (mem_rsp_valid && mem_rsp_ready) begin
        mem_last_activity = core_cycle;
        if (send_beat == 1) begin
          send_beat = 2;
          mem_rsp_header <= sending.header | 64'h2;
          mem_rsp_data <= sending.data[511:256];
        end
        else begin
          if (sending.header[MEM_WRITE_BIT]) begin
            write_in_flight[sending.header[MEM_ADDR_MSB:MEM_ADDR_LSB]]--;
            write_answer_cycle[sending.header[MEM_ADDR_MSB:MEM_ADDR_LSB]] = core_cycle;
          end
          send_beat = 0;
          mem_rsp_valid <= 1'b0;
        end
      end
      if (send_beat == 0 && waiting.size() > 0) begin
        int pick;
        pick = -1;
        /* verilator unroll_disable */
        for (int i = 0; i < waiting.size(); i++) begin
          if (waiting[i].due <= cycle) begin
            if (pick < 0 || waiting[i].due < waiting[pick].due ||
                (waiting[i].due == waiting[pick].due && waiting[i].order < waiting[pick].order)) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          sending = waiting[pick];
          waiting.delete(pick);
          send_beat = sending.header[MEM_WRITE_BIT] ? 3 : 1;
          mem_rsp_valid <= 1'b1;
          mem_rsp_header <= sending.header;
          mem_rsp_data <= sending.header[MEM_WRITE_BIT] ? 256'h0 : sending.data[255:0];
        end
      end
    end
  end

endmodule
