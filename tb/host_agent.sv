// ----------------------------------------------------------------------------
// host_agent.sv : CXL host channel driver and response checker
// ----------------------------------------------------------------------------

module host_agent #(
  parameter int HOST = 0
) (
  input  logic         clk,
  input  logic         reset_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_header,
  output logic [255:0] req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [63:0]  rsp_header,
  input  logic [255:0] rsp_data
);

  import ite_pkg::*;
  import ite_model_pkg::*;
  import bench_pkg::*;

  host_request_t current;
  int            request_beat;
  int            response_beat;
  logic [63:0]   first_header;
  logic [1:0]    first_status;
  bit            held;
  logic [63:0]   held_header;
  logic [255:0]  held_data;

  initial begin
    req_valid = 1'b0;
    req_header = '0;
    req_data = '0;
    rsp_ready = 1'b0;
    request_beat = 0;
    response_beat = 0;
    held = 0;
  end

  function automatic string describe(host_request_t r);
    return $sformatf("host%0d %s line 0x%07h tag %0d", HOST, r.update ? "UPDATE" : "VERIFY", r.line, r.tag);
  endfunction

  function automatic bit path_tampered(host_request_t r);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      memory_address_t address;
      address = path_address(r.line, k);
      if (tamper_read.exists(address) && tamper_read[address] >= r.issue_time) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A slice that writes back a dirty L4 node for its fill answers TREE_FAULT
  // when the L5 node or one above fails its check, whatever the line.
  function automatic bit shared_tampered(host_request_t r);
    foreach (tamper_read[address]) begin
      if (address_level(address) >= 5 && tamper_read[address] >= r.issue_time) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Requests, built when they reach the port
  // ==========================================================================
  function automatic line_t random_line();
    line_t value;
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic host_request_t build_request(host_order_t order);
    host_request_t request;
    line_address_t address;
    bit            update;
    bit            fault;
    int            flip;
    update = order.update;
    fault = order.fault;
    address = host_line(order.line, HOST);
    request.update = update;
    request.line = address;
    request.tag = next_tag[HOST];
    next_tag[HOST] = next_tag[HOST] + 1;
    request.expect_fault = fault;
    request.key_floor = 0;
    request.issue_time = 0;
    request.header0 = '0;
    request.header0[HREQ_ADDR_MSB:HREQ_ADDR_LSB] = address;
    request.header0[HREQ_OP_MSB:HREQ_OP_LSB] = update ? OP_UPDATE : OP_VERIFY;
    request.header0[HREQ_TAG_MSB:HREQ_TAG_LSB] = request.tag;
    if (scramble_headers) begin
      request.header0[16:15] = 2'($urandom());
      request.header0[31:27] = 5'($urandom());
      request.header0[63:40] = 24'($urandom());
      if (!update && $urandom_range(2) > 0) begin
        request.header0[HREQ_OP_MSB:HREQ_OP_LSB] = 2'($urandom_range(3, 2));
      end
    end
    if (update) begin
      request.data = random_line();
      request.header1 = {$urandom(), $urandom()};
      if (!fault) begin
        if (!issued.exists(address)) begin
          written_lines[HOST].push_back(address);
        end
        issued[address] = issued_count(address) + 1;
        line_data[address] = request.data;
      end
    end
    else begin
      request.data = line_data.exists(address) ? line_data[address] : random_line();
      if (issued_count(address) == 0) begin
        request.header1 = {$urandom(), $urandom()};
      end
      else begin
        request.header1 = line_mac(request.data, address, issued_count(address), current_key(HOST));
      end
      if (order.corruption == 1) begin
        flip = $urandom_range(63);
        request.header1[flip] = ~request.header1[flip];
      end
      if (order.corruption == 2) begin
        flip = $urandom_range(511);
        request.data[flip] = ~request.data[flip];
      end
      if (order.replay) begin
        request.data = order.replay_data;
        request.header1 = order.replay_mac;
      end
    end
    return request;
  endfunction


  // ==========================================================================
  // Response checks, first beat
  // ==========================================================================
  function automatic void check_first_beat(host_request_t r);
    int unsigned count;
    bit          fault;
    logic [1:0]  status;
    logic [55:0] counter;
    string       name;
    name = describe(r);
    count = confirmed_count(r.line);
    fault = r.expect_fault || path_tampered(r);
    status = rsp_header[HRSP_STATUS_MSB:HRSP_STATUS_LSB];
    counter = rsp_header[HRSP_COUNTER_MSB:HRSP_COUNTER_LSB];
    first_status = status;
    last_answer[HOST].line = r.line;
    last_answer[HOST].update = r.update;
    last_answer[HOST].status = status;
    last_answer[HOST].counter = counter;

    if (rsp_header[HRSP_TAG_MSB:HRSP_TAG_LSB] != r.tag) begin
      report_error($sformatf("%s: response tag %0d, expected %0d (interface 3.1, 3.3: responses in request order)",
                             name, rsp_header[HRSP_TAG_MSB:HRSP_TAG_LSB], r.tag));
    end

    if (fault) begin
      if (status != STATUS_TREE_FAULT || counter != 0) begin
        report_error($sformatf("%s: status %0d counter %0d, expected TREE_FAULT with counter 0 (a tampered node on the path is fetched, interface 3.3)",
                               name, status, counter));
      end
    end
    else if (status == STATUS_TREE_FAULT && shared_tampered(r)) begin
      if (counter != 0) begin
        report_error($sformatf("%s: TREE_FAULT with counter %0d, expected 0 (interface 3.3)", name, counter));
      end
    end
    else if (r.update) begin
      if (status != STATUS_PASS || counter != 56'(count + 1)) begin
        report_error($sformatf("%s: status %0d counter %0d, expected PASS with counter %0d (interface 3.3)",
                               name, status, counter, count + 1));
      end
    end
    else if (count == 0) begin
      if (status != STATUS_UNWRITTEN || counter != 0) begin
        report_error($sformatf("%s: status %0d counter %0d, expected UNWRITTEN with counter 0 (interface 1.4, 3.3)",
                               name, status, counter));
      end
    end
    else begin
      if (counter != 56'(count)) begin
        report_error($sformatf("%s: counter %0d, expected %0d UPDATEs since reset (interface 3.3)", name, counter, count));
      end
      if (status == STATUS_PASS) begin
        if (!line_mac_matches(r.data, r.line, count, r.header1, HOST, r.key_floor)) begin
          report_error($sformatf("%s: PASS for a stored MAC that is not the line's MAC under counter %0d (interface 1.3, 3.3)",
                                 name, count));
        end
      end
      else if (status == STATUS_MAC_MISMATCH) begin
        if (!line_mac_differs(r.data, r.line, count, r.header1, HOST, r.key_floor)) begin
          report_error($sformatf("%s: MISMATCH for the correct stored MAC under counter %0d (interface 1.3, 3.3)",
                                 name, count));
        end
      end
      else begin
        report_error($sformatf("%s: status %0d, expected PASS or MISMATCH (interface 3.3)", name, status));
      end
    end
    status_count[HOST][status]++;
  endfunction

  // ==========================================================================
  // Response checks, last beat and model update
  // ==========================================================================
  // Which written key, if any, gives the MAC
  function automatic void explain_key(host_request_t r, int unsigned counter, logic [63:0] mac);
    for (int k = 0; k <= HOSTS; k++) begin
      for (int i = 0; i < key_list[k].size(); i++) begin
        if (line_mac(r.data, r.line, counter, key_list[k][i]) == mac) begin
          $display("  taken in cycle %0d with keys %0d to %0d allowed: the MAC is under key %0d of %s", r.issue_time,
                   r.key_floor, key_list[HOST].size() - 1, i, k == HOSTS ? "the top" : $sformatf("slice %0d", k));
          return;
        end
      end
    end
    $display("  taken in cycle %0d with keys %0d to %0d allowed: no written key gives the MAC", r.issue_time,
             r.key_floor, key_list[HOST].size() - 1);
  endfunction

  function automatic void finish_update(host_request_t r);
    int unsigned count;
    logic [63:0] mac;
    count = confirmed_count(r.line);
    mac = rsp_data[63:0];
    if (rsp_data[255:64] != '0) begin
      report_error($sformatf("%s: UPDATE response data above bit 63 is not zero (interface 3.1)", describe(r)));
    end
    if (first_status == STATUS_TREE_FAULT) begin
      if (mac != '0) begin
        report_error($sformatf("%s: TREE_FAULT UPDATE carries MAC 0x%016h, expected 0 (interface 3.3)", describe(r), mac));
      end
      return;
    end
    if (!line_mac_matches(r.data, r.line, count + 1, mac, HOST, r.key_floor)) begin
      report_error($sformatf("%s: MAC 0x%016h is not the line's MAC under counter %0d and the slice key (interface 1.3)",
                             describe(r), mac, count + 1));
      explain_key(r, count + 1, mac);
    end
    confirmed[r.line] = count + 1;
  endfunction

  task automatic take_response();
    host_request_t r;
    if (outstanding[HOST].size() == 0) begin
      report_error($sformatf("host%0d: response with no request outstanding, header 0x%016h", HOST, rsp_header));
      return;
    end
    r = outstanding[HOST][0];
    if (response_beat == 0) begin
      check_first_beat(r);
      if (!r.update && rsp_data != r.data[255:0]) begin
        report_error($sformatf("%s: first response beat is not words 0 to 3 as received (interface 3.1)", describe(r)));
      end
      first_header = rsp_header;
      if (r.update) begin
        finish_update(r);
        void'(outstanding[HOST].pop_front());
        answers[HOST]++;
      end
      else begin
        response_beat = 1;
      end
    end
    else begin
      if (rsp_header != first_header) begin
        report_error($sformatf("%s: second response header 0x%016h differs from the first 0x%016h (interface 3.1)",
                               describe(r), rsp_header, first_header));
      end
      if (rsp_data != r.data[511:256]) begin
        report_error($sformatf("%s: second response beat is not words 4 to 7 as received (interface 3.1)", describe(r)));
      end
      response_beat = 0;
      void'(outstanding[HOST].pop_front());
      answers[HOST]++;
      if (record_verify_times) begin
        verify_times[HOST].push_back($realtime);
      end
    end
  endtask

  // ==========================================================================
  // Channel
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
      rsp_ready <= 1'b0;
      request_beat = 0;
      response_beat = 0;
      held = 0;
      host_sending[HOST] = 0;
      pending[HOST].delete();
      outstanding[HOST].delete();
    end
    else begin
      // request side
      if (req_valid && req_ready) begin
        if (request_beat == 1) begin
          if (control_state == 0) begin
            report_error($sformatf("%s: request taken while CONTROL.ENABLE is clear (interface 7.2)", describe(current)));
          end
          current.issue_time = core_cycle;
          current.key_floor = key_floor(HOST);
          request_beat = 2;
          req_header <= current.header1;
          req_data <= current.data[511:256];
          if ($urandom_range(99) < beat_gap_percent[HOST]) begin
            request_beat = 3;
            req_valid <= 1'b0;
          end
        end
        else begin
          outstanding[HOST].push_back(current);
          request_beat = 0;
          req_valid <= 1'b0;
          host_sending[HOST] = 0;
        end
      end
      else if (request_beat == 3 && $urandom_range(99) >= beat_gap_percent[HOST]) begin
        request_beat = 2;
        req_valid <= 1'b1;
      end
      if (request_beat == 0 && pending[HOST].size() > 0 && $urandom_range(99) >= host_gap_percent[HOST]) begin
        current = build_request(pending[HOST].pop_front());
        host_sending[HOST] = 1;
        request_beat = 1;
        req_valid <= 1'b1;
        req_header <= current.header0;
        req_data <= current.data[255:0];
      end

      // response side
      if (held) begin
        if (!rsp_valid || rsp_header != held_header || rsp_data != held_data) begin
          report_error($sformatf("host%0d: response beat withdrawn or changed before it was taken (interface 2.2)", HOST));
        end
      end
      held = rsp_valid && !rsp_ready;
      held_header = rsp_header;
      held_data = rsp_data;
      if (rsp_valid && rsp_ready) begin
        take_response();
      end
      rsp_ready <= ($urandom_range(99) < host_ready_percent[HOST]);
    end
  end

endmodule
