// ----------------------------------------------------------------------------
// lock_table_tb.sv : directed unit test of the lock table
// ----------------------------------------------------------------------------

module lock_table_tb;

  import ite_pkg::*;

  // ==========================================================================
  // Clock and design
  // ==========================================================================
  localparam realtime PERIOD = 1.176ns;

  logic                                  clk = 1'b0;
  logic                                  reset_n;
  logic [HOSTS-1:0]                      req_valid;
  logic [HOSTS-1:0]                      req_increment;
  logic [HOSTS-1:0][L5_NODE_BITS-1:0]    req_node;
  logic [HOSTS-1:0][2:0]                 req_child;
  logic [HOSTS-1:0]                      grant;
  logic                                  head_valid;
  logic                                  head_increment;
  logic                                  head_open;
  logic [L5_NODE_BITS-1:0]               head_node;
  logic [7:0][LOCK_COUNT_BITS-1:0]       head_count;
  logic [HOSTS-1:0]                      head_holders;
  logic                                  close;
  logic                                  free;

  always #(PERIOD / 2) clk = ~clk;

  lock_table dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .req_valid      (req_valid),
    .req_increment  (req_increment),
    .req_node       (req_node),
    .req_child      (req_child),
    .grant          (grant),
    .head_valid     (head_valid),
    .head_increment (head_increment),
    .head_open      (head_open),
    .head_node      (head_node),
    .head_count     (head_count),
    .head_holders   (head_holders),
    .close          (close),
    .free           (free)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  int cycle  = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // ==========================================================================
  // Slice models
  // ==========================================================================
  // Each slice holds one request in its output register. It sees the grant
  // one cycle after the table's port shows it and replaces the request at
  // the end of that cycle, so a new request appears two cycles after the
  // grant was visible.
  typedef struct packed {
    logic                    increment;
    logic [L5_NODE_BITS-1:0] node;
    logic [2:0]              child;
  } request_t;

  typedef enum {IDLE, PENDING, GRANTED} slice_state_t;

  request_t     queue [HOSTS][$];
  slice_state_t state [HOSTS];
  int           hold  [HOSTS];
  int           grant_cycle  [HOSTS][$];

  task automatic slice_models();
    for (int slice = 0; slice < HOSTS; slice++) begin
      if (grant[slice]) begin
        check(state[slice] == PENDING, $sformatf("slice %0d granted with no pending request", slice));
        grant_cycle[slice].push_back(cycle);
        state[slice] = GRANTED;
        hold[slice]  = 1;
      end
      else if (state[slice] == GRANTED) begin
        if (hold[slice] > 0) begin
          hold[slice]--;
        end
        else begin
          state[slice]     = IDLE;
          req_valid[slice] = 1'b0;
        end
      end
      if (state[slice] == IDLE && queue[slice].size() > 0) begin
        request_t next;
        next                 = queue[slice].pop_front();
        state[slice]         = PENDING;
        req_valid[slice]     = 1'b1;
        req_increment[slice] = next.increment;
        req_node[slice]      = next.node;
        req_child[slice]     = next.child;
      end
    end
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  // Inputs change just after a rising edge. close and free set before a step
  // act in the cycle that the step ends.
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(PERIOD / 10);
      cycle++;
      close = 1'b0;
      free  = 1'b0;
      slice_models();
    end
  endtask

  task automatic reset_table();
    reset_n   = 1'b0;
    req_valid = '0;
    close     = 1'b0;
    free      = 1'b0;
    for (int slice = 0; slice < HOSTS; slice++) begin
      queue[slice].delete();
      grant_cycle[slice].delete();
      state[slice] = IDLE;
      hold[slice]  = 0;
    end
    req_increment = '0;
    req_node      = '0;
    req_child     = '0;
    repeat (3) @(posedge clk);
    #(PERIOD / 10);
    reset_n = 1'b1;
    cycle   = 0;
  endtask

  function automatic request_t increment(input int node, input int child);
    return '{increment: 1'b1, node: L5_NODE_BITS'(node), child: 3'(child)};
  endfunction

  function automatic request_t read(input int node, input int child);
    return '{increment: 1'b0, node: L5_NODE_BITS'(node), child: 3'(child)};
  endfunction

  // Issue one request and wait for its grant, with a limit
  task automatic request_and_wait(input int slice, input request_t request, input int limit, output int latency);
    int start;
    int granted;
    queue[slice].push_back(request);
    granted = grant_cycle[slice].size();
    step();
    start = cycle;
    while (grant_cycle[slice].size() == granted && cycle - start < limit) begin
      step();
    end
    latency = (grant_cycle[slice].size() > granted) ? grant_cycle[slice][granted] - start : -1;
    while (latency >= 0 && state[slice] != IDLE) begin
      step();
    end
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (limit < 200 && (req_valid != '0 || state[0] != IDLE || state[1] != IDLE || state[2] != IDLE || state[3] != IDLE)) begin
      step();
      limit++;
    end
  endtask

  function automatic logic [7:0][LOCK_COUNT_BITS-1:0] counts(input int child_a, input int count_a,
                                                            input int child_b = 0, input int count_b = 0);
    logic [7:0][LOCK_COUNT_BITS-1:0] result;
    result          = '0;
    result[child_a] = LOCK_COUNT_BITS'(count_a);
    result[child_b] = result[child_b] + LOCK_COUNT_BITS'(count_b);
    return result;
  endfunction

  task automatic check_head(input string name, input logic increment_kind, input logic open, input int node,
                            input logic [7:0][LOCK_COUNT_BITS-1:0] count, input logic [HOSTS-1:0] holders);
    check(head_valid, {name, ": head valid"});
    check(head_increment == increment_kind, $sformatf("%s: head kind %0d", name, head_increment));
    check(head_open == open, $sformatf("%s: head open %0d", name, head_open));
    check(head_node == L5_NODE_BITS'(node), $sformatf("%s: head node %0d, expected %0d", name, head_node, node));
    check(head_count == count, $sformatf("%s: head counts %h, expected %h", name, head_count, count));
    check(head_holders == holders, $sformatf("%s: head holders %b, expected %b", name, head_holders, holders));
  endtask

  // Close the head, check its final counts a cycle later, then free it
  task automatic retire(input string name, input logic increment_kind, input int node,
                        input logic [7:0][LOCK_COUNT_BITS-1:0] count, input logic [HOSTS-1:0] holders);
    close = 1'b1;
    step();
    check_head(name, increment_kind, 1'b0, node, count, holders);
    free = 1'b1;
    step();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_merge_and_allocate();
    int latency;
    reset_table();
    request_and_wait(0, increment(5, 0), 8, latency);
    check(latency == 1, $sformatf("allocate: latency %0d", latency));
    check_head("allocate", 1'b1, 1'b1, 5, counts(0, 1), 4'b0001);

    // second child of the same slice joins the same entry
    request_and_wait(0, increment(5, 4), 8, latency);
    check(latency == 1, $sformatf("merge second child: latency %0d", latency));
    request_and_wait(1, increment(5, 1), 8, latency);
    check(latency == 1, $sformatf("merge other slice: latency %0d", latency));
    request_and_wait(0, increment(5, 0), 8, latency);
    check(latency == 1, $sformatf("merge same child: latency %0d", latency));
    check_head("merged", 1'b1, 1'b1, 5, counts(0, 2, 4, 1) | counts(1, 1), 4'b0011);

    // another node takes a second entry behind the first
    request_and_wait(2, increment(6, 2), 8, latency);
    check(latency == 1, $sformatf("allocate second node: latency %0d", latency));
    retire("first entry", 1'b1, 5, counts(0, 2, 4, 1) | counts(1, 1), 4'b0011);
    retire("second entry", 1'b1, 6, counts(2, 1), 4'b0100);
    check(!head_valid, "table empty after two retires");
  endtask

  task automatic test_full_table();
    int latency;
    reset_table();
    for (int node = 0; node < LOCK_ENTRIES; node++) begin
      request_and_wait(node % HOSTS, increment(100 + node, node % 8), 8, latency);
      check(latency == 1, $sformatf("fill entry %0d: latency %0d", node, latency));
    end

    // a new node waits while the table is full, merges still go in
    grant_cycle[3].delete();
    queue[3].push_back(increment(200, 3));
    step(6);
    check(grant_cycle[3].size() == 0, "full table: allocation waits");
    request_and_wait(1, increment(101, 5), 8, latency);
    check(latency == 1, $sformatf("full table: merge taken, latency %0d", latency));
    check(grant_cycle[3].size() == 0, "full table: allocation still waits");

    // one free makes room, and the waiting request takes the freed place
    retire("oldest of full table", 1'b1, 100, counts(0, 1), 4'b0001);
    wait_idle();
    check(grant_cycle[3].size() == 1, "full table: allocation after a free");
    for (int node = 1; node < LOCK_ENTRIES; node++) begin
      retire($sformatf("full table entry %0d", node), 1'b1, 100 + node,
             (node == 1) ? counts(1, 1, 5, 1) : counts(node % 8, 1), 4'b0001 << (node % HOSTS));
    end
    retire("entry allocated last", 1'b1, 200, counts(3, 1), 4'b1000);
    check(!head_valid, "full table: empty at the end");
  endtask

  task automatic test_count_limit();
    int latency;
    reset_table();
    for (int count = 1; count <= 15; count++) begin
      request_and_wait(2, increment(7, 6), 8, latency);
      check(latency == 1, $sformatf("count %0d: latency %0d", count, latency));
    end
    check_head("count at 15", 1'b1, 1'b1, 7, counts(6, 15), 4'b0100);

    // the sixteenth waits, another child of the same entry still merges
    queue[2].push_back(increment(7, 6));
    step(6);
    check(grant_cycle[2].size() == 15, "count at 15: increment waits");
    request_and_wait(1, increment(7, 5), 8, latency);
    check(latency == 1, $sformatf("count at 15: other child merges, latency %0d", latency));
    check(grant_cycle[2].size() == 15, "count at 15: still waits");

    // after the close the waiting increment allocates a new entry
    close = 1'b1;
    step();
    wait_idle();
    check(grant_cycle[2].size() == 16, "count at 15: allocates after close");
    check_head("closed full entry", 1'b1, 1'b0, 7, counts(6, 15, 5, 1), 4'b0110);
    free = 1'b1;
    step();
    check_head("new entry after count limit", 1'b1, 1'b1, 7, counts(6, 1), 4'b0100);
  endtask

  task automatic test_read();
    int latency;
    reset_table();
    request_and_wait(0, increment(9, 0), 8, latency);

    // READ waits behind the open entry, then behind the closed one
    queue[0].push_back(read(9, 4));
    step(5);
    check(grant_cycle[0].size() == 1, "READ waits behind an open entry");
    close = 1'b1;
    step();
    step(5);
    check(grant_cycle[0].size() == 1, "READ waits behind a closed entry");
    free = 1'b1;
    step();
    wait_idle();
    check(grant_cycle[0].size() == 2, "READ granted once the node has no entry");
    check_head("READ entry", 1'b0, 1'b0, 9, counts(4, 1), 4'b0001);

    // an INCREMENT of the node allocates behind the closed READ entry
    request_and_wait(1, increment(9, 1), 8, latency);
    check(latency == 1, $sformatf("INCREMENT behind READ entry: latency %0d", latency));
    queue[2].push_back(read(9, 2));
    step(6);
    check(grant_cycle[2].size() == 0, "second READ waits behind both entries");
    retire("READ entry retired", 1'b0, 9, counts(4, 1), 4'b0001);
    step(3);
    check(grant_cycle[2].size() == 0, "second READ waits behind the INCREMENT entry");
    check_head("INCREMENT after READ", 1'b1, 1'b1, 9, counts(1, 1), 4'b0010);
    retire("INCREMENT after READ retired", 1'b1, 9, counts(1, 1), 4'b0010);
    wait_idle();
    check(grant_cycle[2].size() == 1, "second READ granted once both entries are gone");
    check_head("second READ entry", 1'b0, 1'b0, 9, counts(2, 1), 4'b0100);

    // READ of another node is not held up
    request_and_wait(3, read(10, 3), 8, latency);
    check(latency == 1, $sformatf("READ of a free node: latency %0d", latency));
  endtask

  // A merge is decided in each cycle around a retire. The entry is closed in
  // cycle base+3 and freed in base+5, and the request of slice 2 is decided
  // in cycle base+3+offset.
  task automatic test_retire_overlap();
    for (int offset = -1; offset <= 3; offset++) begin
      int latency;
      int base;
      logic [7:0][LOCK_COUNT_BITS-1:0] final_count;
      logic [HOSTS-1:0]                final_holders;
      reset_table();
      request_and_wait(1, increment(20, 1), 8, latency);
      base          = cycle;
      final_count   = (offset <= 0) ? counts(1, 1, 2, 1) : counts(1, 1);
      final_holders = (offset <= 0) ? 4'b0110 : 4'b0010;
      for (int k = 1; k <= 7; k++) begin
        if (k == 3 + offset) begin
          queue[2].push_back(increment(20, 2));
        end
        step();
        if (k == 3) begin
          close = 1'b1;
        end
        if (k == 4 || k == 5) begin
          check_head($sformatf("retire, merge at close offset %0d: counts in cycle close+%0d", offset, k - 3),
                     1'b1, 1'b0, 20, final_count, final_holders);
        end
        if (k == 5) begin
          free = 1'b1;
        end
      end
      wait_idle();
      check(grant_cycle[2].size() == 1 && grant_cycle[2][0] == base + 4 + offset,
            $sformatf("retire, merge at close offset %0d: granted in its first cycle", offset));
      if (offset <= 0) begin
        check(!head_valid, $sformatf("retire, merge at close offset %0d: no new entry", offset));
      end
      else begin
        check_head($sformatf("retire, merge at close offset %0d: new entry", offset), 1'b1, 1'b1, 20,
                   counts(2, 1), 4'b0100);
      end
    end
  endtask

  // Four conflict-free requests visible in one cycle
  task automatic test_four_at_once();
    int first_cycle;
    for (int rotation = 0; rotation < HOSTS; rotation++) begin
      reset_table();
      // move the pointer to rotation by granting slice rotation-1
      if (rotation > 0) begin
        int latency;
        request_and_wait(rotation - 1, increment(400, rotation - 1), 8, latency);
      end
      for (int slice = 0; slice < HOSTS; slice++) begin
        queue[slice].push_back(increment(40 + slice, slice));
        grant_cycle[slice].delete();
      end
      step();
      first_cycle = cycle;
      check(req_valid == 4'b1111, "four at once: all visible in one cycle");
      step(6);
      for (int order = 0; order < HOSTS; order++) begin
        int slice;
        slice = (rotation + order) % HOSTS;
        check(grant_cycle[slice].size() == 1 && grant_cycle[slice][0] == first_cycle + order + 1,
              $sformatf("four at once, pointer %0d: slice %0d granted in t+%0d", rotation, slice,
                        grant_cycle[slice].size() > 0 ? grant_cycle[slice][0] - first_cycle : -1));
      end
    end

    // a waiting READ in slice 0 holds up none of the others
    reset_table();
    begin
      int latency;
      request_and_wait(3, increment(50, 3), 8, latency);
    end
    for (int slice = 0; slice < HOSTS; slice++) begin
      grant_cycle[slice].delete();
    end
    queue[0].push_back(read(50, 0));
    queue[1].push_back(increment(51, 1));
    queue[2].push_back(read(52, 2));
    queue[3].push_back(increment(50, 7));
    step();
    first_cycle = cycle;
    step(8);
    for (int slice = 1; slice < HOSTS; slice++) begin
      check(grant_cycle[slice].size() == 1 && grant_cycle[slice][0] <= first_cycle + 4,
            $sformatf("with a waiting READ: slice %0d within 4 cycles", slice));
    end
    check(grant_cycle[0].size() == 0, "with a waiting READ: READ still waits");
  endtask

  // A granted request stays visible for two cycles and is not taken again
  task automatic test_mask();
    int latency;
    reset_table();
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      queue[2].push_back(increment(60, 2));
    end
    step(16);
    check(grant_cycle[2].size() == 3, $sformatf("mask: three grants, saw %0d", grant_cycle[2].size()));
    if (grant_cycle[2].size() == 3) begin
      check(grant_cycle[2][1] - grant_cycle[2][0] == 3, "mask: next request granted three cycles later");
      check(grant_cycle[2][2] - grant_cycle[2][1] == 3, "mask: third request granted three cycles later");
    end
    check_head("mask", 1'b1, 1'b1, 60, counts(2, 3), 4'b0100);

    // the table ignores the old request during the two masked cycles
    reset_table();
    queue[0].push_back(increment(61, 0));
    step();
    step();
    check(grant[0] && req_valid[0], "mask: granted, request still visible in the first masked cycle");
    step();
    check(!grant[0] && req_valid[0], "mask: request still visible in the second masked cycle");
    step();
    check(!grant[0], "mask: no grant for the second masked cycle");
    check_head("mask: single count", 1'b1, 1'b1, 61, counts(0, 1), 4'b0001);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    fork
      begin
        #(PERIOD * 20000);
        $display("FAIL watchdog");
        failed++;
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
      end
    join_none

    test_merge_and_allocate();
    $display("test_merge_and_allocate done at %0d passed, %0d failed", passed, failed);
    test_full_table();
    $display("test_full_table done at %0d passed, %0d failed", passed, failed);
    test_count_limit();
    $display("test_count_limit done at %0d passed, %0d failed", passed, failed);
    test_read();
    $display("test_read done at %0d passed, %0d failed", passed, failed);
    test_retire_overlap();
    $display("test_retire_overlap done at %0d passed, %0d failed", passed, failed);
    test_four_at_once();
    $display("test_four_at_once done at %0d passed, %0d failed", passed, failed);
    test_mask();
    $display("test_mask done at %0d passed, %0d failed", passed, failed);

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
