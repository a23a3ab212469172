// ============================================================================
// orc_output_stall_tb.sv : label stream held low into the output phase
// ============================================================================
// Drives the ports of orc_top with frames of tests/cases. In each frame
// lb_ready falls when at most LAST_LABELS label records are left, and stays
// low until a STATUS read shows the output phase and HOLD_AFTER cycles more,
// so that the first box record, or the end record of a frame without boxes,
// meets a full output buffer. Every record that leaves is checked against
// the case: the label records as a multiset, in cluster order, and the box
// and end records word for word in order. lb_data must hold while lb_valid
// waits.
//
// Plusargs: +cases=A,B (default two_boxes), +seed=N for the lb_ready
// pattern before the stall, +period_ns=P for clk.

`timescale 1ns/1ps

module orc_output_stall_tb;

  import orc_pkg::*;

  localparam real RP_PERIOD   = 40.0;
  localparam int  MAX_WORDS   = 8192;
  localparam int  RP_TIMEOUT  = 400;
  localparam int  STALL_LIMIT = 200000;
  localparam int  PRINT_LIMIT = 40;

  // The stall starts with this many label records left, as many as the
  // output buffer holds (lb_data and three queued entries), and the sender
  // may put all of them there while lb_ready is low (interface section 3).
  localparam int LAST_LABELS = 4;
  localparam int POLL_LIMIT  = 2000;
  localparam int HOLD_AFTER  = 16;

  localparam logic [63:0] EMPTY_WORD = 64'hdead_beef_dead_beef;

  // ----------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------
  real  clk_period = 8.7;
  real  rp_phase   = 1.3;
  logic clk        = 1'b0;
  logic rp_clk     = 1'b0;
  logic rst_n      = 1'b1;
  logic rp_rst_n   = 1'b1;

  logic        pt_valid = 1'b0;
  logic        pt_ready;
  logic [47:0] pt_data  = '0;
  logic        pt_last  = 1'b0;
  logic        lb_valid;
  logic        lb_ready = 1'b0;
  logic [63:0] lb_data;
  logic        rp_req   = 1'b0;
  logic        rp_ack;
  logic        rp_write = 1'b0;
  logic [5:0]  rp_addr  = '0;
  logic [15:0] rp_wdata = '0;
  logic [15:0] rp_rdata;
  logic [19:0] scan_out;

  orc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pt_valid  (pt_valid),
    .pt_ready  (pt_ready),
    .pt_data   (pt_data),
    .pt_last   (pt_last),
    .lb_valid  (lb_valid),
    .lb_ready  (lb_ready),
    .lb_data   (lb_data),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .rp_req    (rp_req),
    .rp_ack    (rp_ack),
    .rp_write  (rp_write),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_rdata  (rp_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------
  int          errors = 0;
  int          checks = 0;
  longint      cycle = 0;
  longint      last_progress = 0;
  bit          started = 1'b0;
  int unsigned random_state = 32'h1f2e_3d4c;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("FAIL  cycle %0d  %s", cycle, message);
    else if (errors == PRINT_LIMIT + 1)
      $display("FAIL  further failures not printed");
  endfunction

  function automatic void report(string name, int errors_before, string detail);
    string padded;
    padded = name;
    while (padded.len() < 36)
      padded = {padded, " "};
    checks++;
    $display("check %s %s  %s", padded, (errors == errors_before) ? "pass" : "FAIL", detail);
  endfunction

  task automatic finish_run();
    $display("summary %0d checks, %0d failures, %0d cycles", checks, errors, cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Case files (formats in tests/cases/README.rst)
  // ----------------------------------------------------------------
  logic [63:0] file_words [0:MAX_WORDS-1];
  logic [63:0] file_config [0:3];
  logic [63:0] frame_points [$];
  logic [63:0] frame_records [$];
  int          frame_radius;
  int          frame_min_points;

  task automatic load_case(input string name);
    int point_count;
    int record_count;
    string path;

    for (int i = 0; i < 4; i++)
      file_config[i] = EMPTY_WORD;
    path = {"tests/cases/", name, ".cfg.hex"};
    $readmemh(path, file_config);
    if (file_config[3] === EMPTY_WORD) begin
      fail({"case file missing or short: ", path});
      finish_run();
    end
    frame_radius     = int'(file_config[0]);
    frame_min_points = int'(file_config[1]);
    point_count      = int'(file_config[2]);
    record_count     = int'(file_config[3]);
    if (point_count < 1 || point_count > MAX_WORDS || record_count < 2 || record_count > MAX_WORDS) begin
      fail({"case sizes out of range: ", path});
      finish_run();
    end

    for (int i = 0; i < MAX_WORDS; i++)
      file_words[i] = EMPTY_WORD;
    path = {"tests/cases/", name, ".in.hex"};
    $readmemh(path, file_words);
    if (file_words[point_count - 1] === EMPTY_WORD || !file_words[point_count - 1][48] ||
        (point_count < MAX_WORDS && file_words[point_count] !== EMPTY_WORD)) begin
      fail({"point file does not hold the stated points: ", path});
      finish_run();
    end
    frame_points.delete();
    for (int i = 0; i < point_count; i++)
      frame_points.push_back(file_words[i]);

    for (int i = 0; i < MAX_WORDS; i++)
      file_words[i] = EMPTY_WORD;
    path = {"tests/cases/", name, ".exp.hex"};
    $readmemh(path, file_words);
    if (file_words[record_count - 1] === EMPTY_WORD || file_words[record_count - 1][63:62] != REC_END ||
        (record_count < MAX_WORDS && file_words[record_count] !== EMPTY_WORD)) begin
      fail({"record file does not hold the stated records: ", path});
      finish_run();
    end
    frame_records.delete();
    for (int i = 0; i < record_count; i++)
      frame_records.push_back(file_words[i]);
  endtask

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------
  bit          armed = 1'b0;
  int unsigned label_left [logic [63:0]];
  logic [63:0] tail_expected [$];
  int          labels_expected = 0;
  int          labels_taken = 0;
  int          tail_index = 0;
  int          current_label = -1;
  bit          frame_done = 1'b0;

  function automatic void arm_frame();
    label_left.delete();
    tail_expected.delete();
    labels_expected = 0;
    foreach (frame_records[i]) begin
      if (frame_records[i][63:62] == REC_LABEL) begin
        if (label_left.exists(frame_records[i]))
          label_left[frame_records[i]]++;
        else
          label_left[frame_records[i]] = 1;
        labels_expected++;
      end else begin
        tail_expected.push_back(frame_records[i]);
      end
    end
    labels_taken  = 0;
    tail_index    = 0;
    current_label = -1;
    frame_done    = 1'b0;
    armed         = 1'b1;
  endfunction

  function automatic void take_record(input logic [63:0] record);
    int label;
    if (!armed) begin
      fail($sformatf("record %016h with no frame outstanding", record));
      return;
    end
    if (record[63:62] == REC_LABEL) begin
      label = int'(record[59:48]);
      if (tail_index > 0)
        fail($sformatf("record %016h: label record after the box records", record));
      if (label != current_label && label != current_label + 1)
        fail($sformatf("record %016h: label %0d follows label %0d", record, label, current_label));
      if (label > current_label)
        current_label = label;
      if (label_left.exists(record) && label_left[record] > 0)
        label_left[record]--;
      else
        fail($sformatf("record %016h: label record not expected", record));
      labels_taken++;
      return;
    end
    if (tail_index == 0 && labels_taken != labels_expected)
      fail($sformatf("%0d label records before the box records, expected %0d", labels_taken, labels_expected));
    if (tail_index >= tail_expected.size())
      fail($sformatf("record %016h: more box and end records than expected", record));
    else if (record !== tail_expected[tail_index])
      fail($sformatf("record %016h: expected %016h", record, tail_expected[tail_index]));
    tail_index++;
    if (record[63:62] == REC_END) begin
      if (tail_index != tail_expected.size())
        fail($sformatf("end record after %0d of %0d box and end records", tail_index, tail_expected.size()));
      frame_done = 1'b1;
      armed      = 1'b0;
    end
  endfunction

  // ----------------------------------------------------------------
  // Stream monitor and lb_ready
  // ----------------------------------------------------------------
  // Outputs are read at the edge before the design's nonblocking updates,
  // and lb_ready is set with a nonblocking assignment for the next edge.
  int          ready_percent = 100;
  bit          stall_done = 1'b0;
  bit          stall_hold = 1'b0;
  bit          lb_held = 1'b0;
  logic [63:0] lb_held_data = '0;

  always @(posedge clk) begin
    if (started && rst_n) begin
      if ($isunknown(lb_valid) || (lb_valid === 1'b1 && $isunknown(lb_data)))
        fail("lb_valid, or lb_data under lb_valid, unknown");
      if (lb_held && (lb_valid !== 1'b1 || lb_data !== lb_held_data))
        fail($sformatf("record %016h: lb_valid or lb_data changed before the record was taken", lb_held_data));
      if (lb_valid === 1'b1 && lb_ready) begin
        last_progress = cycle;
        take_record(lb_data);
      end
      if (pt_valid && pt_ready === 1'b1)
        last_progress = cycle;
      if (armed && !stall_done && labels_taken + LAST_LABELS >= labels_expected) begin
        stall_done = 1'b1;
        stall_hold = 1'b1;
      end
    end
    lb_held      = started && rst_n && lb_valid === 1'b1 && !lb_ready;
    lb_held_data = lb_data;
    if (stall_hold || !started)
      lb_ready <= 1'b0;
    else
      lb_ready <= (next_random() % 100) < ready_percent;
    if (started && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    cycle++;
  end

  // ----------------------------------------------------------------
  // Register port requester, four-phase
  // ----------------------------------------------------------------
  task automatic register_access(input bit write, input logic [5:0] address, input logic [15:0] data,
                                 output logic [15:0] read_data);
    int waited;
    @(posedge rp_clk);
    #(RP_PERIOD / 4.0);
    rp_write = write;
    rp_addr  = address;
    rp_wdata = data;
    rp_req   = 1'b1;
    waited   = 0;
    do begin
      @(posedge rp_clk);
      if (++waited > RP_TIMEOUT) begin
        fail($sformatf("no rp_ack for the access to %02h within %0d rp_clk cycles", address, RP_TIMEOUT));
        finish_run();
      end
    end while (rp_ack !== 1'b1);
    read_data = rp_rdata;
    #(RP_PERIOD / 4.0);
    rp_req = 1'b0;
    waited = 0;
    do begin
      @(posedge rp_clk);
      if (++waited > RP_TIMEOUT) begin
        fail($sformatf("rp_ack stays high after the access to %02h", address));
        finish_run();
      end
    end while (rp_ack !== 1'b0);
    last_progress = cycle;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [15:0] data);
    logic [15:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [5:0] address, output logic [15:0] data);
    register_access(1'b0, address, 16'd0, data);
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  function automatic bit clear_of_clocks(input real time_ns);
    real core_phase;
    real port_phase;
    core_phase = time_ns - $floor(time_ns / (clk_period / 2.0)) * (clk_period / 2.0);
    port_phase = (time_ns - rp_phase) - $floor((time_ns - rp_phase) / (RP_PERIOD / 2.0)) * (RP_PERIOD / 2.0);
    return core_phase > 0.25 && core_phase < clk_period / 2.0 - 0.25 && port_phase > 0.25 &&
           port_phase < RP_PERIOD / 2.0 - 0.25;
  endfunction

  task automatic step_clear_of_clocks();
    while (!clear_of_clocks($realtime))
      #0.13;
  endtask

  // A reset synchronizer can start at 0 from a random start, and then no
  // falling edge reaches the flops it resets. Each reset is released until
  // its synchronizer has risen and asserted again before the next edge of
  // its clock, and the outputs are judged from the second assertion on.
  task automatic power_on_reset();
    int waited;
    #0.5;
    rst_n    = 1'b0;
    rp_rst_n = 1'b0;
    @(posedge rp_clk);
    step_clear_of_clocks();
    rp_rst_n = 1'b1;
    repeat (2) @(posedge rp_clk);
    step_clear_of_clocks();
    rp_rst_n = 1'b0;
    @(posedge clk);
    step_clear_of_clocks();
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    step_clear_of_clocks();
    rst_n   = 1'b0;
    started = 1'b1;
    #200.0;
    step_clear_of_clocks();
    rst_n    = 1'b1;
    rp_rst_n = 1'b1;
    waited = 0;
    while (pt_ready !== 1'b1) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("pt_ready not high within 2,000 cycles of the power-on reset");
        finish_run();
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------
  // Inputs change a quarter period after an edge.
  task automatic send_points();
    int index;
    @(posedge clk);
    #(clk_period / 4.0);
    index = 0;
    while (index < frame_points.size()) begin
      pt_valid = 1'b1;
      pt_data  = frame_points[index][47:0];
      pt_last  = frame_points[index][48];
      @(posedge clk);
      if (pt_ready === 1'b1)
        index++;
      #(clk_period / 4.0);
    end
    pt_valid = 1'b0;
    pt_last  = 1'b0;
  endtask

  // Ends the stall once STATUS shows the output phase. lb_data must still
  // hold a label record then, so the box and end records met a full buffer.
  task automatic end_stall();
    logic [15:0] status;
    int reads;
    wait (stall_hold || frame_done);
    if (!stall_hold)
      return;
    reads = 0;
    do begin
      read_register(REG_STATUS, status);
      if (++reads > POLL_LIMIT) begin
        fail($sformatf("no output phase in STATUS within %0d reads of the stall", POLL_LIMIT));
        finish_run();
      end
    end while (status[2:0] != PHASE_OUTPUT);
    repeat (HOLD_AFTER) @(posedge clk);
    if (!(lb_valid === 1'b1 && lb_data[63:62] == REC_LABEL))
      fail($sformatf("stall on the last label records: %s in lb_data when it ends",
                     (lb_valid === 1'b1) ? $sformatf("record %016h", lb_data) : "no record"));
    stall_hold = 1'b0;
  endtask

  task automatic run_case(input string name, input int percent);
    int errors_before;
    int waited;
    errors_before = errors;
    load_case(name);
    write_register(REG_RADIUS, 16'(frame_radius));
    write_register(REG_MIN_POINTS, 16'(frame_min_points));
    ready_percent = percent;
    stall_done    = 1'b0;
    arm_frame();
    fork
      send_points();
      end_stall();
    join
    waited = 0;
    while (!frame_done) begin
      @(posedge clk);
      if (++waited > 1000000) begin
        fail($sformatf("frame %s did not end within 1,000,000 cycles", name));
        finish_run();
      end
    end
    if (!stall_done && labels_expected > 0)
      fail("the frame ended without the stall on its last label records");
    report($sformatf("frame %s", name), errors_before,
           $sformatf("%0d label records, %0d box and end records, lb_ready %0d%% before the stall",
                     labels_taken, tail_index, percent));
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------
  string case_list [$];

  initial begin
    string       text;
    string       name;
    int unsigned seed;

    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h9e37_79b9 + 32'h0bad_5eed;
    if (!$value$plusargs("cases=%s", text))
      text = "two_boxes";
    name = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (name.len() > 0)
          case_list.push_back(name);
        name = "";
      end else begin
        name = {name, text.substr(i, i)};
      end
    end
    $display("run output_stall, clk %0.3f ns, rp_clk %0.1f ns", clk_period, RP_PERIOD);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(rp_phase);
        forever #(RP_PERIOD / 2.0) rp_clk = ~rp_clk;
      end
      begin
        #(2000000.0 * clk_period);
        fail("watchdog: run over 2,000,000 clk periods");
        finish_run();
      end
    join_none

    power_on_reset();
    // lb_ready always high before the stall, then at random
    foreach (case_list[i])
      run_case(case_list[i], (i % 2 == 0) ? 100 : 50);
    repeat (20) @(posedge clk);
    if (armed)
      fail("a frame is still outstanding at the end of the run");
    finish_run();
  end

endmodule
