`timescale 1ns / 1ps
module memtest_tb;
  import ric_bench_pkg::*;
  import sram_fault_pkg::*;

  // MEMORY TEST REGISTERS
  localparam logic [11:0] ADDR_MTEST_CTRL   = 12'h030;
  localparam logic [11:0] ADDR_MTEST_STATUS = 12'h034;
  localparam logic [11:0] ADDR_MTEST_RESULT = 12'h038;
  localparam logic [4:0]  ALL_MACROS = 5'h1F;

  // RUN TIME
  // Edges are the clk_core rising edges after the pclk edge that ends the starting write, edge 1 first.
  localparam int EDGE_RUN = 3;
  localparam int EDGE_SELECTED = 5;         // first edge that sees BIST_EN, set at edge 4
  localparam int EDGE_FIRST_ACCESS = 6;
  localparam int EDGE_LAST_ACCESS = 3589;
  localparam int EDGE_COMPARED = 3591;
  localparam int EDGE_END = 3592;
  localparam int EDGE_CYCLE_0 = 3594;
  localparam int OPERATIONS = 3584;
  localparam int HOLD_CYCLES = 3589;
  localparam realtime BUSY_TAIL_NS = 240.0; // done and request each cross two synchronizers after EDGE_END
  localparam realtime SETUP_BEFORE_RETURN_NS = 30.0;

  // CLOCKS
  real core_period_ns = 7.1428;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // pclk starts 3.3 ns late to keep the two clocks out of phase.
  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  logic        rst_core_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  sunbird_ric dut (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .rst_core_n    (rst_core_n),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  ric_apb_master apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // RUN STATE
  string test_name;
  string run_label;
  bit leave_out = 1'b0;      // plant no fault and set no INJECT, so every fault case must fail
  int tests_run = 0;
  fault_t planned [MACROS];

  // MARCH ELEMENTS
  typedef struct {
    bit          down;
    bit          reads;
    logic [31:0] read_value;
    bit          writes;
    logic [31:0] write_data;
    logic [31:0] write_mask;
  } element_t;

  function automatic element_t element(input int index);
    case (index)
      0:       return '{1'b0, 1'b0, 32'h0000_0000, 1'b1, 32'h0000_0000, 32'hFFFF_FFFF};
      1:       return '{1'b0, 1'b1, 32'h0000_0000, 1'b1, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      2:       return '{1'b0, 1'b1, 32'hFFFF_FFFF, 1'b1, 32'h0000_0000, 32'hFFFF_FFFF};
      3:       return '{1'b1, 1'b1, 32'h0000_0000, 1'b1, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      4:       return '{1'b1, 1'b1, 32'hFFFF_FFFF, 1'b1, 32'h0000_0000, 32'hFFFF_FFFF};
      5:       return '{1'b0, 1'b1, 32'h0000_0000, 1'b0, 32'h0000_0000, 32'h0000_0000};
      6:       return '{1'b0, 1'b0, 32'h0000_0000, 1'b1, 32'hFFFF_FFFF, 32'h5555_5555};
      7:       return '{1'b0, 1'b1, 32'h5555_5555, 1'b1, 32'hAAAA_AAAA, 32'hAAAA_AAAA};
      default: return '{1'b0, 1'b1, 32'hFFFF_FFFF, 1'b0, 32'h0000_0000, 32'h0000_0000};
    endcase
  endfunction

  // One entry for each operation of the test, in the order the macros take them
  typedef struct {
    int          element;
    bit          write;
    int          address;
    logic [31:0] value;   // write data, or the word a read must return
    logic [31:0] mask;
  } step_t;

  step_t steps [$];

  function automatic void build_steps();
    element_t current;
    int address;
    steps.delete();
    for (int index = 0; index < 9; index++) begin
      current = element(index);
      for (int count = 0; count < WORDS; count++) begin
        address = current.down ? WORDS - 1 - count : count;
        if (current.reads)
          steps.push_back('{index, 1'b0, address, current.read_value, 32'h0});
        if (current.writes)
          steps.push_back('{index, 1'b1, address, current.write_data, current.write_mask});
      end
    end
  endfunction

  // REFERENCE
  // The March steps applied to a copy of the macro as it stood when BIST_EN rose, with the planned fault.
  typedef struct {
    bit failed;
    int step;
    int element;
    int address;
    int bit_index;
  } outcome_t;

  function automatic outcome_t predict(input sram_array start, input fault_t fault, input bit inject,
                                       input int inject_address, input int inject_bit);
    sram_array memory = start.copy();
    outcome_t outcome = '{1'b0, 0, 0, 0, 0};
    logic [31:0] expected;
    logic [31:0] word;

    memory.fault = fault;
    foreach (steps[index]) begin
      if (steps[index].write) begin
        memory.write(steps[index].address, steps[index].value, steps[index].mask, 1'b1);
      end else begin
        word = memory.read(steps[index].address);
        expected = steps[index].value;
        if (inject && steps[index].address == inject_address)
          expected[inject_bit] = ~expected[inject_bit];
        if (word !== expected) begin
          outcome.failed = 1'b1;
          outcome.step = index;
          outcome.element = steps[index].element;
          outcome.address = steps[index].address;
          for (int b = 31; b >= 0; b--)
            if (word[b] !== expected[b])
              outcome.bit_index = b;
          return outcome;
        end
      end
    end
    return outcome;
  endfunction

  // EDGE RECORD
  realtime core_edge_time [$];
  realtime origin_time = 0.0;
  bit origin_valid = 1'b0;
  bit start_armed = 1'b0;
  int relative_edges = 0;    // edges after the origin so far

  always @(posedge clk_core) begin
    core_edge_time.push_back($realtime);
    if (origin_valid && $realtime > origin_time)
      relative_edges++;
  end

  // The origin is the pclk edge that ends the access phase of the starting write.
  always @(posedge pclk) begin
    if (start_armed && apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1
        && apb_paddr == ADDR_MTEST_CTRL && apb_pwdata[0]) begin
      origin_time = $realtime;
      origin_valid = 1'b1;
      start_armed = 1'b0;
      relative_edges = 0;
    end
  end

  function automatic int edges_up_to(input realtime when);
    int low = 0;
    int high = core_edge_time.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (core_edge_time[middle] <= when)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // Number of the edge at a time, counted from the origin; a time between edges gets the next edge
  function automatic int edge_number(input realtime when);
    int index = edges_up_to(when);
    if (index > 0 && core_edge_time[index - 1] == when)
      return index - edges_up_to(origin_time);
    return index + 1 - edges_up_to(origin_time);
  endfunction

  function automatic realtime edge_time(input int number);
    int index = edges_up_to(origin_time) + number - 1;
    if (index < 0 || index >= core_edge_time.size())
      return 1.0e9;
    return core_edge_time[index];
  endfunction

  // STREAM
  // The traffic sends one beat every fourth cycle, so every beat is the first of its slot. Planned
  // beats are given as the edge, counted from the origin, that begins their cycle.
  typedef struct {
    realtime     time_ns;
    logic [31:0] data;
    logic        last;
  } beat_t;

  bit traffic = 1'b0;
  int traffic_until_edge = 1 << 30;
  int planned_beat_edge [$];
  bit planned_beat_last [$];
  beat_t planned_beats_sent [$];
  beat_t outputs [$];
  logic [31:0] random_state = 32'h1F2E_3D4C;
  int absolute_edges = 0;

  always @(posedge clk_core) begin
    absolute_edges++;
    if (m_axis_tvalid === 1'b1) begin
      beat_t beat;
      beat.time_ns = $realtime;
      beat.data = m_axis_tdata;
      beat.last = m_axis_tlast;
      outputs.push_back(beat);
    end
  end

  always @(negedge clk_core) begin
    logic [31:0] data;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    if (traffic && absolute_edges % 4 == 0 && !(origin_valid && relative_edges >= traffic_until_edge)) begin
      data = next_random(random_state);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = data;
    end
    foreach (planned_beat_edge[index]) begin
      if (origin_valid && relative_edges == planned_beat_edge[index]) begin
        data = next_random(random_state);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = data;
        s_axis_tlast = planned_beat_last[index];
        planned_beats_sent.push_back('{0.0, data, planned_beat_last[index]});
      end
    end
  end

  // RESETS
  // The macro models judge the datasheet's BIST_EN rule only from here on. Before the first edge in reset a
  // register behind a gated clock still holds its random start value.
  task automatic initial_reset();
    #1.0;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    release_resets();
    rule_checks = 1'b1;
  endtask

  // Released in the middle of a cycle of their own clock, as the top-level bench does
  task automatic release_resets();
    fork
      begin
        repeat (12) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb.allowed_waits = 2;
        apb.read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
        apb.allowed_waits = 0;
      end
    join
    repeat (40) @(posedge clk_core);
  endtask

  task automatic reset_both();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    release_resets();
  endtask

  // With the check left out, the bench opens its window one edge before scan_en rises, so the models meet
  // pins that scan_en does not yet force and must report them.
  task automatic set_scan(input bit value);
    if (value && leave_out) begin
      @(negedge clk_core);
      scan_window = 1'b1;
    end
    @(negedge clk_core);
    scan_en = value;
    scan_window = value;
  endtask

  // ONE MEMORY TEST
  logic [31:0] status_word;
  logic [31:0] result_word;
  logic [31:0] written_control;
  bit first_read_busy;
  realtime last_busy_read;
  realtime first_idle_read;
  outcome_t predicted [MACROS];

  function automatic logic [31:0] control_word(input logic [4:0] select, input bit inject,
                                               input int inject_address, input int inject_bit);
    return {inject_address[7:0], 3'b000, inject_bit[4:0], 3'b000, select, 6'b000000, inject, 1'b1};
  endfunction

  // PIPELINE HOLD
  // Probed inside the design: the controller's hold and the core reset that it drives.
  realtime hold_rises [$];
  realtime hold_falls [$];
  realtime pipeline_reset_falls [$];
  realtime pipeline_reset_rises [$];

  always @(dut.test_hold) begin
    if (dut.test_hold === 1'b1)
      hold_rises.push_back($realtime);
    else if (dut.test_hold === 1'b0)
      hold_falls.push_back($realtime);
  end

  always @(dut.core_rst_n) begin
    if (dut.core_rst_n === 1'b0)
      pipeline_reset_falls.push_back($realtime);
    else if (dut.core_rst_n === 1'b1)
      pipeline_reset_rises.push_back($realtime);
  end

  // Writes MTEST_CTRL with start = 1, after clearing the record of the models and of the hold
  task automatic start_test(input logic [4:0] select, input bit inject, input int inject_address,
                            input int inject_bit);
    for (int macro = 0; macro < MACROS; macro++) begin
      arrays[macro].clear_record();
      arrays[macro].fault = leave_out ? no_fault() : planned[macro];
    end
    hold_rises.delete();
    hold_falls.delete();
    pipeline_reset_falls.delete();
    pipeline_reset_rises.delete();
    origin_valid = 1'b0;
    start_armed = 1'b1;
    written_control = control_word(select, inject && !leave_out, inject_address, inject_bit);
    apb.write_ok(ADDR_MTEST_CTRL, written_control);
    if (!origin_valid)
      fail("the starting write of MTEST_CTRL was not seen at the APB pins");
  endtask

  // Polls MTEST_STATUS until busy is 0, back to back near the expected end, and reads MTEST_RESULT. A
  // write made while busy (ignored_write) must change nothing, so MTEST_CTRL must still read as written
  // (check_control), unless scan_en has reloaded it. Busy stays 1 until done is low again on the APB side,
  // after the result has been loaded, so a read after the end of the test may show busy with the result.
  logic [31:0] tail_word;

  task automatic wait_result(input bit ignored_write, input bit check_control);
    logic [31:0] data;
    logic error;
    int polls = 0;

    first_read_busy = 1'b0;
    last_busy_read = 0.0;
    first_idle_read = 0.0;
    tail_word = 32'h0;
    forever begin
      apb.read(ADDR_MTEST_STATUS, data, error);
      if (error !== 1'b0)
        fail("MTEST_STATUS read answered with pslverr");
      if (data[0] !== 1'b1) begin
        first_idle_read = $realtime - SETUP_BEFORE_RETURN_NS;
        status_word = data;
        break;
      end
      last_busy_read = $realtime - SETUP_BEFORE_RETURN_NS;
      if (polls == 0)
        first_read_busy = 1'b1;
      if (data[1] === 1'b1 && edge_number(last_busy_read) > EDGE_END)
        tail_word = data;
      else if (data !== 32'h0000_0001)
        fail($sformatf("MTEST_STATUS during a test reads %h, expected 00000001", data));
      if (polls == 1)
        apb.read_check(ADDR_MTEST_RESULT, 32'h0, 32'hFFFF_FFFF);
      if (polls == 40 && ignored_write)
        apb.write_ok(ADDR_MTEST_CTRL, control_word(5'h01, 1'b1, 8'h10, 3));
      if ($realtime - origin_time > 60000.0) begin
        fail("MTEST_STATUS still busy 60 us after the start");
        status_word = data;
        break;
      end
      polls++;
      if (relative_edges < EDGE_END - 30)
        repeat (6) @(posedge pclk);
    end
    if (tail_word != 32'h0 && tail_word !== (status_word | 32'h1))
      fail($sformatf("MTEST_STATUS read %h with busy still 1 after the test, then %h", tail_word, status_word));
    apb.read(ADDR_MTEST_RESULT, result_word, error);
    if (error !== 1'b0)
      fail("MTEST_RESULT read answered with pslverr");
    if (check_control)
      apb.read_check(ADDR_MTEST_CTRL, written_control & ~32'h1, 32'hFFFF_FFFF);
    $display("INFO MTEST_STATUS %h, MTEST_RESULT %h, %0d polls while busy", status_word, result_word, polls);
  endtask

  task automatic start_and_wait(input logic [4:0] select, input bit inject, input int inject_address,
                                input int inject_bit, input bit ignored_write, input bit check_control);
    start_test(select, inject, inject_address, inject_bit);
    wait_result(ignored_write, check_control);
  endtask

  // The whole check of a test that runs to its end
  task automatic memory_test(input logic [4:0] select, input logic [4:0] intended_fails = 5'h00,
                             input bit inject = 1'b0, input int inject_address = 0, input int inject_bit = 0,
                             input bit ignored_write = 1'b0);
    logic [4:0] pass_expected = '0;
    logic [4:0] fail_expected = '0;
    logic [31:0] status_expected;
    logic [31:0] result_expected = '0;
    int first_macro = -1;

    tests_run++;
    if (inject)
      $display("INFO test %0d: select %05b, inject at %02h bit %0d", tests_run, select, inject_address, inject_bit);
    else
      $display("INFO test %0d: select %05b", tests_run, select);
    for (int macro = 0; macro < MACROS; macro++)
      if (planned[macro].kind != NO_FAULT && leave_out)
        $display("INFO   macro %0d: %s (left out)", macro, describe(planned[macro]));
      else if (planned[macro].kind != NO_FAULT)
        $display("INFO   macro %0d: %s", macro, describe(planned[macro]));

    start_and_wait(select, inject, inject_address, inject_bit, ignored_write, 1'b1);

    // Prediction
    for (int macro = 0; macro < MACROS; macro++) begin
      predicted[macro] = '{1'b0, 0, 0, 0, 0};
      if (!select[macro])
        continue;
      if (arrays[macro].snapshot == null) begin
        fail($sformatf("macro %0d: BIST_EN never rose, so there is nothing to predict from", macro));
        continue;
      end
      predicted[macro] = predict(arrays[macro].snapshot, planned[macro], inject, inject_address, inject_bit);
      if (predicted[macro].failed) begin
        fail_expected[macro] = 1'b1;
        $display("INFO   macro %0d: predicted first failing read in M%0d at address %02h bit %0d (operation %0d)",
                 macro, predicted[macro].element, predicted[macro].address, predicted[macro].bit_index,
                 predicted[macro].step);
        if (first_macro < 0 || predicted[macro].step < predicted[first_macro].step)
          first_macro = macro;
      end else begin
        pass_expected[macro] = 1'b1;
      end
    end
    if (fail_expected != (intended_fails & select) && !inject)
      fail($sformatf("case error: the reference fails macros %05b, the case plants faults in %05b",
                     fail_expected, intended_fails & select));
    status_expected = {11'b0, fail_expected, 3'b000, pass_expected, 5'b00000, 3'b010};
    if (first_macro >= 0)
      result_expected = {1'b1, 10'b0, 5'(predicted[first_macro].bit_index), 8'(predicted[first_macro].address),
                         5'b00000, 3'(first_macro)};

    if (status_word !== status_expected)
      fail($sformatf("MTEST_STATUS %h, expected %h (pass %05b fail %05b)", status_word, status_expected,
                     pass_expected, fail_expected));
    if (result_word !== result_expected)
      fail($sformatf("MTEST_RESULT %h, expected %h", result_word, result_expected));

    check_busy_time();
    check_hold();
    for (int macro = 0; macro < MACROS; macro++)
      check_operations(macro, select[macro], EDGE_LAST_ACCESS);
  endtask

  // BUSY
  task automatic check_busy_time();
    realtime end_time = edge_time(EDGE_END);
    if (!first_read_busy)
      fail("the first MTEST_STATUS read after the starting write did not show busy");
    if (first_idle_read <= end_time)
      fail($sformatf("busy read 0 at %0.1f ns, before edge %0d of the test (%0.1f ns)", first_idle_read,
                     EDGE_END, end_time));
    if (last_busy_read > end_time + BUSY_TAIL_NS)
      fail($sformatf("busy still read 1 at %0.1f ns, %0.1f ns after edge %0d", last_busy_read,
                     last_busy_read - end_time, EDGE_END));
    $display("INFO busy from the write to between %0.1f and %0.1f ns after it, %0.1f to %0.1f ns after edge %0d",
             last_busy_read - origin_time, first_idle_read - origin_time, last_busy_read - end_time,
             first_idle_read - end_time, EDGE_END);
  endtask

  // OPERATIONS AT THE MACRO PINS
  // A selected macro must take the March steps in order, one at each edge from EDGE_FIRST_ACCESS, writes
  // on port A and reads on port B of a two-port macro. last_edge cuts the list short for an aborted test.
  task automatic check_operations(input int macro, input bit selected, input int last_edge);
    sram_array memory = arrays[macro];
    int expected_count = last_edge - EDGE_FIRST_ACCESS + 1;
    int mismatches = 0;
    bit two_port = macro != 4;

    if (!selected) begin
      if (memory.operations.size() != 0 || memory.port_a_selects.size() != 0)
        fail($sformatf("macro %0d is not selected but took %0d test operations, BIST_EN raised %0d times",
                       macro, memory.operations.size(), memory.port_a_selects.size()));
      return;
    end

    if (memory.operations.size() != expected_count)
      fail($sformatf("macro %0d took %0d test operations, expected %0d", macro, memory.operations.size(),
                     expected_count));
    foreach (memory.operations[index]) begin
      operation_t seen = memory.operations[index];
      step_t step;
      bit wrong;
      int at;
      if (index >= steps.size())
        break;
      step = steps[index];
      at = edge_number(seen.time_ns);
      wrong = at != EDGE_FIRST_ACCESS + index || seen.write != step.write || seen.read != !step.write
              || seen.address != step.address || seen.port_b != (two_port && !step.write);
      if (step.write && (seen.data !== step.value || seen.mask !== step.mask))
        wrong = 1'b1;
      if (wrong) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("macro %0d operation %0d at edge %0d: port %s write %b read %b address %02h data %h mask %h; expected at edge %0d: write %b address %02h data %h mask %h",
                         macro, index, at, seen.port_b ? "B" : "A", seen.write, seen.read, seen.address, seen.data,
                         seen.mask, EDGE_FIRST_ACCESS + index, step.write, step.address, step.value, step.mask));
      end
    end
    if (mismatches > 3)
      fail($sformatf("macro %0d: %0d operations differ from the March steps in all", macro, mismatches));
    if (macro == 0 && memory.operations.size() > 0)
      $display("INFO macro 0 took %0d test operations from edge %0d to edge %0d", memory.operations.size(),
               edge_number(memory.operations[0].time_ns),
               edge_number(memory.operations[memory.operations.size() - 1].time_ns));

    check_selection(macro, "A", memory.port_a_selects, memory.port_a_releases, last_edge);
    if (two_port)
      check_selection(macro, "B", memory.port_b_selects, memory.port_b_releases, last_edge);
    if (memory.snapshots != 1)
      fail($sformatf("macro %0d: BIST_EN rose %0d times", macro, memory.snapshots));
  endtask

  // BIST_EN is set at edge 4 and falls after the last read, by the edge at which it is compared.
  task automatic check_selection(input int macro, input string port, input realtime selects [$],
                                 input realtime releases [$], input int last_edge);
    int on_edge;
    int off_edge;
    if (selects.size() != 1 || releases.size() != 1) begin
      fail($sformatf("macro %0d port %s: BIST_EN rose %0d and fell %0d times, expected once each", macro, port,
                     selects.size(), releases.size()));
      return;
    end
    on_edge = edge_number(selects[0]);
    off_edge = edge_number(releases[0]);
    if (macro == 0 && port == "A")
      $display("INFO BIST_EN of macro 0 seen high from edge %0d, low again from edge %0d", on_edge, off_edge);
    if (on_edge != EDGE_SELECTED)
      fail($sformatf("macro %0d port %s: BIST_EN first seen at edge %0d, expected %0d", macro, port, on_edge,
                     EDGE_SELECTED));
    if (last_edge == EDGE_LAST_ACCESS && (off_edge < EDGE_LAST_ACCESS + 2 || off_edge > EDGE_COMPARED + 1))
      fail($sformatf("macro %0d port %s: BIST_EN first seen low again at edge %0d, expected %0d or %0d", macro,
                     port, off_edge, EDGE_LAST_ACCESS + 2, EDGE_COMPARED + 1));
  endtask

  // FAULT CASES
  function automatic fault_t cell_fault(input fault_kind_t kind, input int address, input int bit_index);
    fault_t fault = no_fault();
    fault.kind = kind;
    fault.victim_address = address;
    fault.victim_bit = bit_index;
    return fault;
  endfunction

  function automatic fault_t alias_fault(input fault_kind_t kind, input int source, input int victim);
    fault_t fault = no_fault();
    fault.kind = kind;
    fault.source_address = source;
    fault.victim_address = victim;
    return fault;
  endfunction

  function automatic fault_t coupling_fault(input fault_kind_t kind, input int source, input int source_bit,
                                            input bit rising, input int victim, input int victim_bit,
                                            input bit value);
    fault_t fault = no_fault();
    fault.kind = kind;
    fault.source_address = source;
    fault.source_bit = source_bit;
    fault.rising = rising;
    fault.victim_address = victim;
    fault.victim_bit = victim_bit;
    fault.value = value;
    return fault;
  endfunction

  function automatic fault_t mask_fault(input fault_kind_t kind, input int bit_index);
    fault_t fault = no_fault();
    fault.kind = kind;
    fault.victim_bit = bit_index;
    return fault;
  endfunction

  task automatic fault_case(input int macro, input fault_t fault);
    planned[macro] = fault;
    memory_test(ALL_MACROS, 5'(1 << macro));
    planned[macro] = no_fault();
  endtask

  // RUN TIME AT THE PORTS
  // The stream runs in bypass before the test and during it. Beats are planned in cycles -2, -1, 0, 6
  // and 13 of the restarted pipeline: only the last three may come out, 1024 cycles later.
  task automatic run_time_case();
    int outputs_before;
    int last_before = -1000000;
    int expected_edges [3] = '{EDGE_CYCLE_0 + 1 + 1024, EDGE_CYCLE_0 + 1 + 1030, EDGE_CYCLE_0 + 1 + 1037};
    int found = 0;

    apb.write_ok(ADDR_CTRL, CTRL_DEFAULT | CTRL_BYPASS | CTRL_COMMIT);
    traffic = 1'b1;
    traffic_until_edge = EDGE_CYCLE_0 - 5;
    planned_beat_edge = '{EDGE_CYCLE_0 - 2, EDGE_CYCLE_0 - 1, EDGE_CYCLE_0, EDGE_CYCLE_0 + 6, EDGE_CYCLE_0 + 13};
    planned_beat_last = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
    repeat (1300) @(posedge clk_core);
    outputs_before = outputs.size();
    if (outputs_before < 50)
      fail($sformatf("only %0d output beats before the test, the stream did not run", outputs_before));

    memory_test(ALL_MACROS, 5'h00, 1'b0, 0, 0, 1'b1);
    wait (relative_edges >= EDGE_CYCLE_0 + 1050);
    traffic = 1'b0;

    foreach (outputs[index]) begin
      int at = edge_number(outputs[index].time_ns);
      if (at <= EDGE_RUN) begin
        last_before = at;
      end else if (found < 3 && at == expected_edges[found]) begin
        beat_t sent = planned_beats_sent[found + 2];
        if (outputs[index].data !== raw_times_16(sent.data) || outputs[index].last !== sent.last)
          fail($sformatf("output beat at edge %0d: tdata %h tlast %b, expected %h and %b", at,
                         outputs[index].data, outputs[index].last, raw_times_16(sent.data), sent.last));
        found++;
      end else begin
        fail($sformatf("output beat at edge %0d; after the start only edges %0d, %0d and %0d may carry one",
                       at, expected_edges[0], expected_edges[1], expected_edges[2]));
      end
    end
    if (found != 3)
      fail($sformatf("%0d of the 3 output beats of cycles 0, 6 and 13 came out", found));
    if (last_before < 0)
      fail($sformatf("the last output beat before the hold is at edge %0d, expected one in edges 0 to %0d",
                     last_before, EDGE_RUN));
    if (planned_beats_sent.size() != 5)
      fail($sformatf("%0d of the 5 planned beats were sent", planned_beats_sent.size()));
    $display("INFO last output beat before the hold at edge %0d, restarted beats at edges %0d, %0d, %0d",
             last_before, expected_edges[0], expected_edges[1], expected_edges[2]);
    planned_beat_edge.delete();
    planned_beat_last.delete();
  endtask

  // The hold rises at edge 3 and falls at edge 3592, and the pipeline's reset follows it from edge 3 to
  // edge 3594, the start of cycle 0.
  task automatic check_hold();
    int rise;
    int fall;
    if (hold_rises.size() != 1 || hold_falls.size() != 1 || pipeline_reset_falls.size() != 1
        || pipeline_reset_rises.size() != 1) begin
      fail($sformatf("hold rose %0d and fell %0d times, pipeline reset asserted %0d and released %0d times, expected once each",
                     hold_rises.size(), hold_falls.size(), pipeline_reset_falls.size(), pipeline_reset_rises.size()));
      return;
    end
    rise = edge_number(hold_rises[0]);
    fall = edge_number(hold_falls[0]);
    if (rise != EDGE_RUN || fall != EDGE_END || fall - rise != HOLD_CYCLES)
      fail($sformatf("hold from edge %0d to edge %0d (%0d cycles), expected %0d to %0d (%0d cycles)", rise, fall,
                     fall - rise, EDGE_RUN, EDGE_END, HOLD_CYCLES));
    $display("INFO hold from edge %0d to edge %0d (%0d cycles)", rise, fall, fall - rise);
    rise = edge_number(pipeline_reset_rises[0]);
    fall = edge_number(pipeline_reset_falls[0]);
    if (fall != EDGE_RUN || rise != EDGE_CYCLE_0)
      fail($sformatf("pipeline reset from edge %0d to edge %0d, expected %0d to %0d", fall, rise, EDGE_RUN,
                     EDGE_CYCLE_0));
    $display("INFO pipeline reset from edge %0d to edge %0d", fall, rise);
  endtask

  // ABORTED TESTS
  // Every macro must have taken the March steps in order up to an edge between first_allowed and
  // last_allowed, and none after it.
  task automatic check_stopped(input int first_allowed, input int last_allowed, input string cause);
    for (int macro = 0; macro < MACROS; macro++) begin
      int count = arrays[macro].operations.size();
      int last = count ? edge_number(arrays[macro].operations[count - 1].time_ns) : 0;
      if (count == 0 || last < first_allowed || last > last_allowed)
        fail($sformatf("macro %0d after %s: %0d test operations, the last at edge %0d, expected it at edge %0d to %0d",
                       macro, cause, count, last, first_allowed, last_allowed));
      else
        check_operations(macro, 1'b1, last);
    end
  endtask

  task automatic expect_aborted(input string cause);
    if (status_word !== 32'h0000_0006)
      fail($sformatf("MTEST_STATUS after %s reads %h, expected 00000006 (done, aborted)", cause, status_word));
    if (result_word !== 32'h0)
      fail($sformatf("MTEST_RESULT after %s reads %h, expected 0", cause, result_word));
  endtask

  task automatic start_refused(input string cause);
    tests_run++;
    $display("INFO test %0d: started with %s", tests_run, cause);
    start_and_wait(ALL_MACROS, 1'b0, 0, 0, 1'b0, 1'b0);
    expect_aborted({"a start with ", cause});
    for (int macro = 0; macro < MACROS; macro++)
      if (arrays[macro].operations.size() != 0)
        fail($sformatf("macro %0d took %0d test operations after a start with %s", macro,
                       arrays[macro].operations.size(), cause));
  endtask

  // SHIFT MODE
  // scan_en is raised at a falling edge. While it is 1 the models check at every edge that both ports of
  // every macro have BIST_EN = 1 and BIST_MEN, BIST_WEN and BIST_REN = 0. With scan_en = 1 every clock gate
  // is open and the load-enable registers reload in every cycle, so MTEST_CTRL is not read back afterwards.
  task automatic shift_case();
    int seen;

    // Traffic under scan_en, with the functional pins busy
    traffic = 1'b1;
    repeat (1200) @(posedge clk_core);
    seen = scan_functional_enables;
    set_scan(1'b1);
    repeat (40) @(posedge clk_core);
    set_scan(1'b0);
    traffic = 1'b0;
    if (scan_functional_enables == seen)
      fail("no functional memory enable was seen with scan_en = 1, so the check proved nothing");
    $display("INFO %0d functional memory enables seen with scan_en = 1", scan_functional_enables - seen);
    reset_both();

    // scan_en in the middle of a test: the last access is the one before scan_en rises
    tests_run++;
    $display("INFO test %0d: scan_en = 1 from edge 1000", tests_run);
    start_test(ALL_MACROS, 1'b0, 0, 0);
    wait (relative_edges >= 1000);
    set_scan(1'b1);
    repeat (30) @(posedge clk_core);
    set_scan(1'b0);
    wait_result(1'b0, 1'b0);
    expect_aborted("scan_en in a test");
    check_stopped(1000, 1000, "scan_en");

    // After a shift the SoC resets both sides, and the next test must pass
    reset_both();
    memory_test(ALL_MACROS);
  endtask

  // TEST MODE
  // test_mode ends a running test at the next edge and bypasses the hold, and a start with it is refused.
  task automatic test_mode_case();
    tests_run++;
    $display("INFO test %0d: test_mode = 1 from edge 1000", tests_run);
    start_test(ALL_MACROS, 1'b0, 0, 0);
    wait (relative_edges >= 1000);
    // test_mode releases the pipeline at once, so its accesses may meet the fall of BIST_EN, which the
    // specification allows here as at a core reset
    @(negedge clk_core);
    rule_checks = 1'b0;
    test_mode = 1'b1;
    repeat (30) @(posedge clk_core);
    @(negedge clk_core);
    test_mode = 1'b0;
    rule_checks = 1'b1;
    wait_result(1'b0, 1'b1);
    expect_aborted("test_mode in a test");
    check_stopped(1000, 1001, "test_mode");
    if (hold_falls.size() != 1 || edge_number(hold_falls[0]) > 1001)
      fail($sformatf("hold fell %0d times, the first at edge %0d, expected at edge 1001 at the latest",
                     hold_falls.size(), hold_falls.size() ? edge_number(hold_falls[0]) : 0));

    @(negedge clk_core);
    test_mode = 1'b1;
    start_refused("test_mode = 1");
    @(negedge clk_core);
    test_mode = 1'b0;
    reset_both();
    memory_test(ALL_MACROS);
  endtask

  // A start while scan_en is 1 meets registers that every open clock gate reloads, so the specification leaves
  // its outcome undefined and asks for both resets afterwards. The start is tried at eight offsets from the rise
  // of scan_en, the models check at every edge that each macro stays idle, and a test after the resets passes.
  task automatic shift_start_case();
    for (int offset = 0; offset < 8; offset++) begin
      tests_run++;
      $display("INFO test %0d: started with scan_en = 1 for %0d cycles", tests_run, 4 + offset);
      set_scan(1'b1);
      repeat (4 + offset) @(posedge clk_core);
      apb.write_ok(ADDR_MTEST_CTRL, control_word(ALL_MACROS, 1'b0, 0, 0));
      repeat (40) @(posedge clk_core);
      set_scan(1'b0);
      reset_both();
    end
    memory_test(ALL_MACROS);
  endtask

  // RESETS IN A TEST
  // A core reset stops the engines at once, which the datasheet rule on BIST_EN is not held to, and the
  // core then answers the request that is still high with an aborted result. An APB reset drops the
  // request, and the core stops within four cycles of seeing it, after two synchronizer edges.
  task automatic abort_case();
    int reset_edge;

    tests_run++;
    $display("INFO test %0d: core reset at edge 1000", tests_run);
    start_test(ALL_MACROS, 1'b0, 0, 0);
    wait (relative_edges >= 1000);
    @(negedge clk_core);
    rule_checks = 1'b0;
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    rule_checks = 1'b1;
    wait_result(1'b0, 1'b1);
    expect_aborted("a core reset in a test");
    check_stopped(1000, 1000, "a core reset");

    tests_run++;
    $display("INFO test %0d: APB reset at edge 2000", tests_run);
    start_test(ALL_MACROS, 1'b0, 0, 0);
    wait (relative_edges >= 2000);
    @(negedge pclk);
    presetn = 1'b0;
    reset_edge = relative_edges + 1;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb.allowed_waits = 2;
    apb.read_check(ADDR_MTEST_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb.allowed_waits = 0;
    apb.read_check(ADDR_MTEST_RESULT, 32'h0, 32'hFFFF_FFFF);
    apb.read_check(ADDR_MTEST_CTRL, 32'h0000_1F00, 32'hFFFF_FFFF);
    check_stopped(reset_edge, reset_edge + 6, "an APB reset");
    if (hold_falls.size() != 1 || edge_number(hold_falls[0]) > reset_edge + 6)
      fail($sformatf("hold fell %0d times, the first at edge %0d, expected by edge %0d", hold_falls.size(),
                     hold_falls.size() ? edge_number(hold_falls[0]) : 0, reset_edge + 6));
    repeat (200) @(posedge pclk);
    apb.read_check(ADDR_MTEST_STATUS, 32'h0, 32'hFFFF_FFFF);

    memory_test(ALL_MACROS);
  endtask

  // CASES
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("TEST FAIL no +test given");
      $finish;
    end
    leave_out = $test$plusargs("leave_out");
    if (leave_out)
      run_label = {test_name, " with the fault left out"};
    else
      run_label = test_name;
    for (int macro = 0; macro < MACROS; macro++)
      planned[macro] = no_fault();
    build_steps();
    if (steps.size() != OPERATIONS)
      fail($sformatf("the March table gives %0d operations, expected %0d", steps.size(), OPERATIONS));

    initial_reset();
    for (int macro = 0; macro < MACROS; macro++)
      if (arrays[macro] == null)
        fail($sformatf("no SRAM model attached for macro %0d", macro));

    if (errors == 0) begin
      case (test_name)
        "pass":            memory_test(ALL_MACROS);
        "single":          for (int macro = 0; macro < MACROS; macro++) memory_test(5'(1 << macro));
        "stuck_at_0":      fault_case(0, cell_fault(STUCK_AT_0, 8'h5A, 7));
        "stuck_at_1":      fault_case(4, cell_fault(STUCK_AT_1, 8'hC3, 30));
        "transition_up":   fault_case(1, cell_fault(TRANSITION_UP, 8'h11, 0));
        "transition_down": fault_case(2, cell_fault(TRANSITION_DOWN, 8'hFE, 16));
        "alias_write":     fault_case(3, alias_fault(ALIAS_WRITE, 8'h80, 8'h27));
        "alias_decode":    fault_case(4, alias_fault(ALIAS_DECODE, 8'h1C, 8'h9C));
        "coupling_invert": fault_case(2, coupling_fault(COUPLING_INVERT, 8'h33, 5, 1'b1, 8'h34, 5, 1'b0));
        "coupling_force":  fault_case(1, coupling_fault(COUPLING_FORCE, 8'h85, 12, 1'b0, 8'h81, 12, 1'b1));
        "mask_dead":       fault_case(3, mask_fault(MASK_DEAD, 9));
        "mask_stuck":      fault_case(0, mask_fault(MASK_STUCK, 13));
        "two_faults": begin
          planned[1] = cell_fault(TRANSITION_DOWN, 8'h02, 25);
          planned[3] = cell_fault(STUCK_AT_1, 8'hF0, 3);
          memory_test(ALL_MACROS, 5'b01010);
        end
        "inject":          memory_test(5'b11010, 5'b11010, 1'b1, 8'h6B, 21);
        "inject_repeat": begin
          memory_test(5'b01010, 5'b01010, 1'b1, 8'h2F, 16);
          memory_test(5'b01101, 5'b01101, 1'b1, 8'h2F, 16);
        end
        "run_time":        run_time_case();
        "shift":           shift_case();
        "shift_start":     shift_start_case();
        "test_mode":       test_mode_case();
        "abort":           abort_case();
        default:           fail($sformatf("unknown case +test=%s", test_name));
      endcase
    end

    if (protocol_violations != 0)
      fail($sformatf("%0d accesses broke the macro's datasheet rules", protocol_violations));
    if (scan_violations != 0)
      fail($sformatf("%0d edges with scan_en = 1 found a macro's test pins not selected or not idle",
                     scan_violations));
    if (errors == 0)
      $display("TEST PASS %s (%0d tests)", run_label, tests_run);
    else
      $display("TEST FAIL %s (%0d errors)", run_label, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("TEST FAIL %s (watchdog)", test_name);
    $finish;
  end

endmodule
