// ----------------------------------------------------------------------------
// bench_pkg.sv : request queues and knobs shared by the bench models
// ----------------------------------------------------------------------------

package bench_pkg;

  import ite_pkg::*;
  import ite_model_pkg::*;

  // ==========================================================================
  // Host requests
  // ==========================================================================
  typedef struct {
    bit            update;
    line_address_t line;
    logic [63:0]   header0;
    logic [63:0]   header1;
    line_t         data;
    logic [5:0]    tag;
    bit            expect_fault;
    int            key_floor;
    longint        issue_time;
  } host_request_t;

  // A replay order sends a VERIFY with its own line words and MAC
  typedef struct {
    bit            update;
    line_address_t line;
    int            corruption;
    bit            fault;
    bit            replay;
    line_t         replay_data;
    logic [63:0]   replay_mac;
  } host_order_t;

  typedef struct {
    line_address_t line;
    bit            update;
    logic [1:0]    status;
    logic [55:0]   counter;
  } host_answer_t;

  host_order_t   pending     [HOSTS][$];
  host_request_t outstanding [HOSTS][$];
  bit            host_sending   [HOSTS];
  int            host_gap_percent   [HOSTS];
  int            host_ready_percent [HOSTS];
  int            beat_gap_percent   [HOSTS];
  logic [5:0]    next_tag [HOSTS];
  bit            scramble_headers = 0;

  // Statistics
  int            status_count [HOSTS][4];
  int            answers      [HOSTS];
  host_answer_t  last_answer  [HOSTS];
  bit            record_verify_times = 0;
  real           verify_times [HOSTS][$];

  real           core_period_ns;

  // ==========================================================================
  // DRAM controller model
  // ==========================================================================
  line_t         dram_store     [memory_address_t];
  line_t         dram_clean     [memory_address_t];
  bit            dram_tampered  [memory_address_t];
  int            mem_ready_percent;
  int            mem_latency_min;
  int            mem_latency_max;
  int            mem_slow_percent;
  int            mem_slow_latency;
  int            mem_write_hold [8];
  memory_address_t write_log [$];
  memory_address_t l4_write_address [$];
  longint        l4_write_cycle [$];
  longint        write_answer_cycle [memory_address_t];
  longint        refetch_cycle [memory_address_t];
  longint        mem_last_activity = 0;
  int            mem_reads = 0;
  int            mem_writes = 0;

  // ==========================================================================
  // Encryption engine model
  // ==========================================================================
  int            crypto_ready_percent;
  int            crypto_latency_min;
  int            crypto_latency_max;
  int            pad_requests = 0;

  function automatic int host_busy(int host);
    return pending[host].size() + outstanding[host].size() + int'(host_sending[host]);
  endfunction

  function automatic int all_busy();
    int total;
    total = 0;
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      total += host_busy(h);
    end
    return total;
  endfunction

  function automatic void set_channels(int host_gap, int host_ready, int mem_ready, int latency_min,
                                       int latency_max, int crypto_ready, int pad_latency_max);
    /* verilator unroll_disable */
    for (int h = 0; h < HOSTS; h++) begin
      host_gap_percent[h] = host_gap;
      host_ready_percent[h] = host_ready;
      beat_gap_percent[h] = 0;
    end
    mem_ready_percent = mem_ready;
    mem_latency_min = latency_min;
    mem_latency_max = latency_max;
    mem_slow_percent = 0;
    mem_slow_latency = 200;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      mem_write_hold[k] = 0;
    end
    crypto_ready_percent = crypto_ready;
    crypto_latency_min = 2;
    crypto_latency_max = pad_latency_max;
  endfunction

  // Tampering with a stored node, undone by restore or by the next write
  function automatic void tamper_node(memory_address_t address, int bit_index);
    if (!dram_store.exists(address)) begin
      report_error($sformatf("bench: node 0x%08h to tamper with was never written", address));
      return;
    end
    if (!dram_tampered.exists(address) || !dram_tampered[address]) begin
      dram_clean[address] = dram_store[address];
    end
    dram_store[address][bit_index] = ~dram_store[address][bit_index];
    dram_tampered[address] = 1;
  endfunction

  function automatic void restore_node(memory_address_t address);
    if (dram_tampered.exists(address) && dram_tampered[address]) begin
      dram_store[address] = dram_clean[address];
      dram_tampered[address] = 0;
    end
  endfunction

  // Copies of stored nodes, put back later as an attacker on the bus can.
  // A copy that differs from the stored node counts as tampering until
  // restore or the next write.
  function automatic line_t copy_node(memory_address_t address);
    if (!dram_store.exists(address)) begin
      report_error($sformatf("bench: node 0x%08h to copy was never written", address));
      return '0;
    end
    return dram_store[address];
  endfunction

  function automatic void put_back_node(memory_address_t address, line_t copy);
    if (dram_store.exists(address) && dram_store[address] == copy) begin
      return;
    end
    if (!dram_tampered.exists(address) || !dram_tampered[address]) begin
      dram_clean[address] = dram_store[address];
    end
    dram_store[address] = copy;
    dram_tampered[address] = 1;
  endfunction

endpackage
