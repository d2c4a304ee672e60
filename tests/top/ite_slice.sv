// ----------------------------------------------------------------------------
// ite_slice.sv : slice stand-in driving the top's shared channels
// ----------------------------------------------------------------------------

module ite_slice #(
  parameter int MAC_DIGIT = 64
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [63:0]  host_req_header,
  input  logic [255:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [63:0]  host_rsp_header,
  output logic [255:0] host_rsp_data,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [63:0]  mem_req_header,
  output logic [255:0] mem_req_data,
  input  logic         mem_rsp_valid,
  input  logic [63:0]  mem_rsp_header,
  input  logic [255:0] mem_rsp_data,

  output logic         crypto_req_valid,
  input  logic         crypto_req_ready,
  output logic [55:0]  crypto_req_counter,
  output logic [31:0]  crypto_req_address,
  input  logic         crypto_rsp_valid,
  input  logic [63:0]  crypto_rsp_pad,

  output logic         lock_req_valid,
  output logic         lock_req_increment,
  output logic [8:0]   lock_req_node,
  output logic [2:0]   lock_req_child,
  input  logic         lock_grant,
  input  logic         lock_done_valid,
  input  logic [8:0]   lock_done_node,
  input  logic [2:0]   lock_done_child,
  input  logic [55:0]  lock_done_counter,
  input  logic [3:0]   lock_done_count,

  input  logic [1:0]   cfg_host,
  input  logic         cfg_enable,
  input  logic [63:0]  cfg_key,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import top_test_pkg::*;

  localparam int ADDRESSES = 4;

  int  host;
  logic reset_stage;
  logic reset_n;

  always_comb host = int'(cfg_host);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_stage <= 1'b0;
      reset_n     <= 1'b0;
    end
    else begin
      reset_stage <= 1'b1;
      reset_n     <= reset_stage;
    end
  end

  assign host_req_ready  = 1'b0;
  assign host_rsp_valid  = 1'b0;
  assign host_rsp_header = '0;
  assign host_rsp_data   = '0;
  assign scan_out        = '0;

  // ==========================================================================
  // Configuration seen at the pins
  // ==========================================================================
  logic [63:0] key_seen;

  initial begin
    key_seen = '0;
  end

  always @(posedge clk_core) begin
    if (cfg_key !== key_seen) begin
      key_changes[host]++;
    end
    key_seen           = cfg_key;
    slice_key[host]    = cfg_key;
    slice_enable[host] = cfg_enable;
  end

  // ==========================================================================
  // Memory traffic
  // ==========================================================================
  logic [511:0] shadow        [ADDRESSES];
  bit           known         [ADDRESSES];
  bit           write_pending [ADDRESSES];
  bit           read_busy     [16];
  int           read_address  [16];
  logic [511:0] read_expected_line [16];
  bit           read_known    [16];
  bit           second_beat;
  logic [255:0] second_data;
  int           last_beat0_id;
  logic         last_beat0;

  function automatic logic [31:0] address_of(input int host_number, input int index);
    return {1'b0, 3'd0, 20'd0, 2'(host_number), 6'(index)};
  endfunction

  initial begin
    for (int index = 0; index < ADDRESSES; index++) begin
      known[index]         = 1'b0;
      write_pending[index] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (!reset_n) begin
      mem_req_valid <= 1'b0;
      second_beat    = 1'b0;
      last_beat0     = 1'b0;
      for (int index = 0; index < ADDRESSES; index++) begin
        write_pending[index] = 1'b0;
        known[index]         = 1'b0;
      end
      for (int id = 0; id < 16; id++) begin
        read_busy[id] = 1'b0;
      end
    end
    else begin
      // responses
      if (mem_rsp_valid) begin
        int id;
        id = mem_rsp_header[6] ? 16 + int'(mem_rsp_header[3:2]) : int'(mem_rsp_header[3:2]);
        check(mem_rsp_header[9:7] == 3'(host), $sformatf("slice %0d memory response for requester %0d", host,
                                                          mem_rsp_header[9:7]));
        if (mem_rsp_header[0]) begin
          check(id >= 16 && write_pending[id - 16], $sformatf("slice %0d write response id %0d", host, id));
          if (id >= 16) begin
            write_pending[id - 16] = 1'b0;
          end
          mem_completed[host]++;
        end
        else if (!mem_rsp_header[1]) begin
          check(id < 16 && read_busy[id], $sformatf("slice %0d read response id %0d", host, id));
          if (id < 16 && read_known[id]) begin
            check(mem_rsp_data == read_expected_line[id][255:0],
                  $sformatf("slice %0d read data low, address %0d", host, read_address[id]));
          end
          last_beat0    = 1'b1;
          last_beat0_id = id;
        end
        else begin
          check(last_beat0 && last_beat0_id == id, $sformatf("slice %0d read beats back to back", host));
          if (id < 16 && read_known[id]) begin
            check(mem_rsp_data == read_expected_line[id][511:256],
                  $sformatf("slice %0d read data high, address %0d", host, read_address[id]));
          end
          if (id < 16) begin
            read_busy[id] = 1'b0;
          end
          last_beat0 = 1'b0;
          mem_completed[host]++;
        end
        if (mem_rsp_header[0] || mem_rsp_header[1]) begin
          last_beat0 = 1'b0;
        end
      end
      else begin
        check(!last_beat0, $sformatf("slice %0d second read beat missing", host));
        last_beat0 = 1'b0;
      end

      // requests
      if (mem_req_valid && mem_req_ready) begin
        if (second_beat) begin
          mem_req_header[1] <= 1'b1;
          mem_req_data      <= second_data;
          second_beat        = 1'b0;
        end
        else begin
          mem_req_valid <= 1'b0;
        end
      end
      if ((!mem_req_valid || (mem_req_ready && !mem_req_header[0] ) || (mem_req_ready && mem_req_header[1]))
          && !second_beat && mem_traffic[host] && $urandom_range(0, 3) != 0) begin
        int index;
        int id;
        index = $urandom_range(0, ADDRESSES - 1);
        if (!write_pending[index]) begin
          if ($urandom_range(0, 99) < mem_write_pct[host]) begin
            logic [511:0] line;
            for (int word = 0; word < 16; word++) begin
              line[32*word+:32] = $urandom;
            end
            shadow[index]        = line;
            known[index]         = 1'b1;
            write_pending[index] = 1'b1;
            mem_req_valid  <= 1'b1;
            mem_req_header <= {22'd0, address_of(host, index), 3'd0, 1'b1, 2'd0, 2'(index), 1'b0, 1'b1};
            mem_req_data   <= line[255:0];
            second_beat     = 1'b1;
            second_data     = line[511:256];
            mem_issued[host]++;
          end
          else begin
            id = -1;
            for (int slot = 3; slot >= 0; slot--) begin
              if (!read_busy[slot]) begin
                id = slot;
              end
            end
            if (id >= 0) begin
              read_busy[id]          = 1'b1;
              read_address[id]       = index;
              read_expected_line[id] = shadow[index];
              read_known[id]         = known[index];
              mem_req_valid  <= 1'b1;
              mem_req_header <= {22'd0, address_of(host, index), 3'd0, 1'b0, 2'd0, 2'(id), 1'b0, 1'b0};
              mem_issued[host]++;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pad traffic
  // ==========================================================================
  logic [63:0] pad_expected [$];

  always @(posedge clk_core) begin
    if (!reset_n) begin
      crypto_req_valid <= 1'b0;
      pad_expected.delete();
    end
    else begin
      if (crypto_rsp_valid) begin
        check(pad_expected.size() > 0, $sformatf("slice %0d pad without request", host));
        if (pad_expected.size() > 0) begin
          check(crypto_rsp_pad == pad_expected.pop_front(), $sformatf("slice %0d pad order", host));
          crypto_checked[host]++;
        end
      end
      if (crypto_req_valid && crypto_req_ready) begin
        crypto_req_valid <= 1'b0;
      end
      if ((!crypto_req_valid || crypto_req_ready) && crypto_traffic[host] && pad_expected.size() < 16
          && $urandom_range(0, 3) != 0) begin
        logic [55:0] counter;
        logic [31:0] address;
        counter = {$urandom, $urandom};
        address = {4'hF, 1'b0, 5'd0, 2'(host), 20'($urandom)};
        crypto_req_valid   <= 1'b1;
        crypto_req_counter <= counter;
        crypto_req_address <= address;
        pad_expected.push_back(pad_of(counter, address));
        crypto_issued[host]++;
      end
    end
  end

  // ==========================================================================
  // Lock requests and completions
  // ==========================================================================
  logic grant_seen;
  int   waiting;

  always @(posedge clk_core) begin
    if (!reset_n) begin
      lock_req_valid <= 1'b0;
      grant_seen     <= 1'b0;
      waiting         = 0;
      lock_pending[host] = lock_queue[host].size();
    end
    else begin
      if (lock_done_valid) begin
        completion_t done;
        done = '{lock_done_node, lock_done_child, lock_done_counter, lock_done_count};
        completions[host].push_back(done);
        check(int'(lock_done_child) % 4 == host, $sformatf("slice %0d completion for child %0d", host,
                                                           lock_done_child));
        if (node_unchecked[lock_done_node]) begin
          if (lock_done_counter == '0 && lock_done_count != '0) begin
            faults_seen[host]++;
          end
          if (lock_done_count == 4'd0 || (lock_done_count == 4'd15 && lock_done_counter == '0)) begin
            void'(read_expected[host].pop_front());
          end
          else begin
            completed_sum[lock_done_node][lock_done_child] += int'(lock_done_count);
          end
        end
        else if (lock_done_count == 4'd15 && lock_done_counter == '0) begin
          faults_seen[host]++;
          void'(read_expected[host].pop_front());
          check(expect_faults, $sformatf("slice %0d fault completion for READ of node %0d", host,
                                         lock_done_node));
        end
        else if (lock_done_count == 4'd0) begin
          int expected;
          expected = read_expected[host].size() > 0 ? read_expected[host].pop_front() : -1;
          check(int'(lock_done_counter) == expected,
                $sformatf("slice %0d READ of node %0d child %0d gave %0d, expected %0d", host,
                          lock_done_node, lock_done_child, lock_done_counter, expected));
        end
        else if (lock_done_counter != '0) begin
          int expected;
          expected = completed_sum[lock_done_node][lock_done_child] + int'(lock_done_count);
          check(int'(lock_done_counter) == expected,
                $sformatf("slice %0d INCREMENT of node %0d child %0d gave %0d, expected %0d", host,
                          lock_done_node, lock_done_child, lock_done_counter, expected));
          completed_sum[lock_done_node][lock_done_child] = expected;
        end
        else begin
          faults_seen[host]++;
          check(expect_faults, $sformatf("slice %0d fault completion for node %0d child %0d", host,
                                         lock_done_node, lock_done_child));
        end
      end

      // the grant is registered here once more, and the request is replaced
      // at the end of the cycle that sees it
      grant_seen <= lock_grant;
      if (grant_seen) begin
        check(lock_req_valid, $sformatf("slice %0d grant without request", host));
        granted[host]++;
        waiting--;
        if (lock_req_increment) begin
          granted_increments[lock_req_node][lock_req_child]++;
        end
        else begin
          read_expected[host].push_back(granted_increments[lock_req_node][lock_req_child]);
        end
      end
      if ((!lock_req_valid || grant_seen) && lock_queue[host].size() > 0) begin
        lock_request_t request;
        request = lock_queue[host].pop_front();
        waiting++;
        lock_req_valid     <= 1'b1;
        lock_req_increment <= request.increment;
        lock_req_node      <= request.node;
        lock_req_child     <= request.child;
      end
      else if (grant_seen) begin
        lock_req_valid <= 1'b0;
      end
      lock_pending[host] = lock_queue[host].size() + waiting;
    end
  end

endmodule
