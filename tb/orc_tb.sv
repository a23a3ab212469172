// ============================================================================
// orc_tb.sv : self-checking testbench of the clusterer top
// ============================================================================

`timescale 1ns/1ps

module orc_tb;

  import orc_pkg::*;

  // ----------------------------------------------------------------
  // Bench constants
  // ----------------------------------------------------------------
  localparam real RP_PERIOD     = 40.0;
  localparam real RESET_MINIMUM = 160.0;
  localparam int  MAX_WORDS     = 8192;
  localparam int  RP_TIMEOUT    = 400;
  localparam int  STALL_LIMIT   = 200000;
  localparam int  PRINT_LIMIT   = 40;

  localparam int LB_HIGH   = 0;
  localparam int LB_RANDOM = 1;
  localparam int LB_LOW    = 2;

  // ----------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------
  real  clk_period = 8.7;
  real  rp_phase   = 1.0;
  logic clk        = 1'b0;
  logic rp_clk     = 1'b0;
  logic rst_n      = 1'b1;
  logic rp_rst_n   = 1'b1;

  logic        pt_valid   = 1'b0;
  logic        pt_ready;
  logic [47:0] pt_data    = '0;
  logic        pt_last    = 1'b0;
  logic        lb_valid;
  logic        lb_ready   = 1'b0;
  logic [63:0] lb_data;
  logic        rp_request = 1'b0;
  logic        rp_req;
  logic        rp_ack;
  logic        rp_write   = 1'b0;
  logic [5:0]  rp_addr    = '0;
  logic [15:0] rp_wdata   = '0;
  logic [15:0] rp_rdata;
  logic [19:0] scan_out;
  logic        scan_mode  = 1'b0;

  // A requester in port reset drops its request at once.
  bit requester_follows_reset = 1'b1;
  assign rp_req = rp_request & (rp_rst_n | ~requester_follows_reset);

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
    .scan_mode (scan_mode),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------
  // Run state and reporting
  // ----------------------------------------------------------------
  string       test_name = "workload";
  string       case_dir  = "tests/cases";
  int unsigned random_state = 32'h2545_f491;
  longint      cycle = 0;
  longint      last_progress = 0;
  int          errors = 0;
  int          checks = 0;
  bit          started = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return (bound <= 1) ? 0 : int'(next_random() % bound);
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
  // Case files
  // ----------------------------------------------------------------
  localparam logic [63:0] EMPTY_WORD = 64'hdead_beef_dead_beef;

  logic [63:0] file_words [0:MAX_WORDS-1];
  logic [63:0] file_config [0:3];

  logic [63:0] frame_points  [$];
  logic [63:0] frame_records [$];
  string       frame_name = "";
  int          frame_radius = 0;
  int          frame_min_points = 0;

  task automatic load_case(input string name);
    int point_count;
    int record_count;
    string path;

    for (int i = 0; i < 4; i++)
      file_config[i] = EMPTY_WORD;
    path = {case_dir, "/", name, ".cfg.hex"};
    $readmemh(path, file_config);
    if (file_config[3] === EMPTY_WORD) begin
      fail({"case file missing or short: ", path});
      finish_run();
    end
    frame_name       = name;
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
    path = {case_dir, "/", name, ".in.hex"};
    $readmemh(path, file_words);
    frame_points.delete();
    for (int i = 0; i < point_count; i++)
      frame_points.push_back(file_words[i]);
    if (file_words[point_count - 1] === EMPTY_WORD || !file_words[point_count - 1][48] ||
        (point_count < MAX_WORDS && file_words[point_count] !== EMPTY_WORD)) begin
      fail({"point file does not hold the stated points: ", path});
      finish_run();
    end

    for (int i = 0; i < MAX_WORDS; i++)
      file_words[i] = EMPTY_WORD;
    path = {case_dir, "/", name, ".exp.hex"};
    $readmemh(path, file_words);
    frame_records.delete();
    for (int i = 0; i < record_count; i++)
      frame_records.push_back(file_words[i]);
    if (file_words[record_count - 1] === EMPTY_WORD || file_words[record_count - 1][63:62] != REC_END ||
        (record_count < MAX_WORDS && file_words[record_count] !== EMPTY_WORD)) begin
      fail({"record file does not hold the stated records: ", path});
      finish_run();
    end
  endtask

  // One point, as the first frame after a core reset; the register values are those of reset.
  function automatic void single_point_frame(input logic [47:0] point);
    frame_points.delete();
    frame_records.delete();
    frame_points.push_back({15'd0, 1'b1, point});
    frame_records.push_back({REC_LABEL, 14'd0, point});
    frame_records.push_back({REC_END, 4'd0, 11'd0, 12'd0, 9'd0, 13'd1, 13'd1});
    frame_name       = "single point";
    frame_radius     = int'(RADIUS_RESET);
    frame_min_points = int'(MIN_POINTS_RESET);
  endfunction

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------
  bit          armed = 1'b0;
  int          repeats_left = 0;
  int          armed_min_points = 0;
  string       armed_name = "";
  int unsigned label_left [logic [63:0]];
  int          cluster_expected [0:4095];
  int          cluster_count    [0:4095];
  logic signed [15:0] cluster_low  [0:4095][0:2];
  logic signed [15:0] cluster_high [0:4095][0:2];
  logic [63:0] tail_model [$];
  logic [63:0] tail_own   [$];
  int          tail_index = 0;
  bit          tail_started = 1'b0;
  int          current_label = -1;
  int          label_records = 0;
  int          label_expected = 0;
  int          frame_errors_before = 0;

  // Stalls planned for the frame
  bit          stall_middle_done = 1'b0;
  bit          stall_box_done = 1'b0;
  bit          stall_tail_done = 1'b0;
  bit          stall_end_done = 1'b0;

  // Frame results
  int          frames_done = 0;
  int          frames_since_reset = 0;
  logic [63:0] last_end_record = '0;
  longint      last_frame_cycles = 0;
  longint      worst_frame_cycles = 0;
  int          last_points_sent = 0;

  // Point stream state, kept by the monitor
  bit          frame_loading = 1'b0;
  bit          frame_closed = 1'b0;
  longint      frame_first_cycle = 0;
  int          frame_points_sent = 0;
  int          tile_fill [0:3];
  logic [3:0]  own_overflow = '0;

  function automatic void arm_frame(input int repeats);
    label_left.delete();
    tail_model.delete();
    tail_own.delete();
    for (int i = 0; i < 4096; i++) begin
      cluster_expected[i] = 0;
      cluster_count[i]    = 0;
    end
    label_expected = 0;
    foreach (frame_records[i]) begin
      if (frame_records[i][63:62] == REC_LABEL) begin
        if (label_left.exists(frame_records[i]))
          label_left[frame_records[i]]++;
        else
          label_left[frame_records[i]] = 1;
        cluster_expected[frame_records[i][59:48]]++;
        label_expected++;
      end else begin
        tail_model.push_back(frame_records[i]);
      end
    end
    tail_index          = 0;
    tail_started        = 1'b0;
    current_label       = -1;
    label_records       = 0;
    armed_min_points    = frame_min_points;
    armed_name          = frame_name;
    repeats_left        = repeats;
    frame_errors_before = errors;
    stall_middle_done   = 1'b0;
    stall_box_done      = 1'b0;
    stall_tail_done     = 1'b0;
    stall_end_done      = 1'b0;
    armed               = 1'b1;
  endfunction

  function automatic string describe(input logic [63:0] record);
    return $sformatf("record %016h", record);
  endfunction

  function automatic void close_cluster(input int label);
    if (cluster_count[label] != cluster_expected[label])
      fail($sformatf("cluster %0d closed with %0d label records, expected %0d", label, cluster_count[label],
                     cluster_expected[label]));
  endfunction

  function automatic void take_label(input logic [63:0] record);
    int label;
    logic signed [15:0] coordinate [0:2];

    label = int'(record[59:48]);
    if (tail_started)
      fail({describe(record), ": label record after the box records"});
    if (record[61:60] != 2'd0)
      fail({describe(record), ": unused bits set"});
    if (label != current_label) begin
      if (label != current_label + 1)
        fail($sformatf("%s: label %0d follows label %0d", describe(record), label, current_label));
      else if (current_label >= 0)
        close_cluster(current_label);
      if (label > current_label)
        current_label = label;
    end
    if (label_left.exists(record) && label_left[record] > 0)
      label_left[record]--;
    else
      fail({describe(record), ": label record not expected"});

    coordinate[0] = record[15:0];
    coordinate[1] = record[31:16];
    coordinate[2] = record[47:32];
    for (int axis = 0; axis < 3; axis++) begin
      if (cluster_count[label] == 0 || coordinate[axis] < cluster_low[label][axis])
        cluster_low[label][axis] = coordinate[axis];
      if (cluster_count[label] == 0 || coordinate[axis] > cluster_high[label][axis])
        cluster_high[label][axis] = coordinate[axis];
    end
    cluster_count[label]++;
    label_records++;
  endfunction

  // Box and end records as they follow from the label records received
  function automatic void build_own_tail();
    int smallest;
    int boxes;
    int dropped_boxes;
    int dropped_points;

    smallest       = (armed_min_points == 0) ? 1 : armed_min_points;
    boxes          = 0;
    dropped_boxes  = 0;
    dropped_points = (frame_points_sent > FRAME_POINTS) ? frame_points_sent - FRAME_POINTS : 0;
    if (dropped_points > 2047)
      dropped_points = 2047;
    for (int label = 0; label <= current_label; label++) begin
      if (cluster_count[label] >= smallest) begin
        if (boxes < BOX_ENTRIES) begin
          tail_own.push_back({REC_BOX_LOW, 2'd0, label[11:0], cluster_low[label][2], cluster_low[label][1],
                              cluster_low[label][0]});
          tail_own.push_back({REC_BOX_HIGH, 1'b0, cluster_count[label][12:0], cluster_high[label][2],
                              cluster_high[label][1], cluster_high[label][0]});
          boxes++;
        end else begin
          dropped_boxes++;
        end
      end
    end
    tail_own.push_back({REC_END, own_overflow, dropped_points[10:0], dropped_boxes[11:0], boxes[8:0],
                        13'(current_label + 1), label_records[12:0]});
  endfunction

  function automatic void finish_frame(input logic [63:0] record);
    int accepted;

    accepted = (frame_points_sent > FRAME_POINTS) ? FRAME_POINTS : frame_points_sent;
    if (tail_index != tail_model.size())
      fail($sformatf("end record after %0d of %0d box and end records", tail_index, tail_model.size()));
    if (!frame_closed)
      fail("end record before the last point was accepted");
    if (label_records != accepted)
      fail($sformatf("%0d label records for %0d accepted points", label_records, accepted));
    last_end_record    = record;
    last_frame_cycles  = cycle - frame_first_cycle + 1;
    last_points_sent   = frame_points_sent;
    if (last_frame_cycles > worst_frame_cycles)
      worst_frame_cycles = last_frame_cycles;
    frames_done++;
    frames_since_reset++;
    report($sformatf("frame %s", armed_name), frame_errors_before,
           $sformatf("%0d labels, %0d clusters, %0d boxes, %0d cycles", label_records, current_label + 1,
                     tail_model.size() / 2, last_frame_cycles));
    frame_closed  = 1'b0;
    frame_loading = 1'b0;
    if (repeats_left > 0)
      arm_frame(repeats_left - 1);
    else
      armed = 1'b0;
  endfunction

  function automatic void take_tail(input logic [63:0] record);
    if (!tail_started) begin
      tail_started = 1'b1;
      if (current_label >= 0)
        close_cluster(current_label);
      if (label_records != label_expected)
        fail($sformatf("%0d label records before the box records, expected %0d", label_records, label_expected));
      build_own_tail();
    end
    if (tail_index >= tail_model.size()) begin
      fail({describe(record), ": more box records than expected"});
    end else begin
      if (record !== tail_model[tail_index])
        fail($sformatf("%s: differs from the model, expected %016h", describe(record), tail_model[tail_index]));
      if (record !== tail_own[tail_index])
        fail($sformatf("%s: disagrees with the label records, expected %016h", describe(record),
                       tail_own[tail_index]));
    end
    tail_index++;
    if (record[63:62] == REC_END)
      finish_frame(record);
  endfunction

  function automatic void take_record(input logic [63:0] record);
    if (!armed)
      fail({describe(record), ": record with no frame outstanding"});
    else if (record[63:62] == REC_LABEL)
      take_label(record);
    else
      take_tail(record);
  endfunction

  // Home tile of a point, for the overflow flags
  function automatic int home_tile(input logic [47:0] point);
    logic [5:0] coarse [0:2];
    logic [1:0] folded [0:2];

    for (int axis = 0; axis < 3; axis++) begin
      coarse[axis]   = point[16 * axis + 15 -: 6] ^ 6'b100000;
      folded[axis] = coarse[axis][1:0] ^ coarse[axis][3:2] ^ coarse[axis][5:4];
    end
    return int'(folded[0] ^ {folded[1][0], folded[1][1]} ^ folded[2]);
  endfunction

  function automatic void count_point(input logic [47:0] point);
    int home;
    int receiver;

    if (frame_points_sent >= FRAME_POINTS)
      return;
    home = home_tile(point);
    receiver = home;
    if (tile_fill[home] == TILE_SLOTS) begin
      own_overflow[home] = 1'b1;
      receiver = 0;
      for (int tile = 1; tile < TILES; tile++)
        if (tile_fill[tile] < tile_fill[receiver])
          receiver = tile;
    end
    tile_fill[receiver]++;
  endfunction

  // ----------------------------------------------------------------
  // Stream monitor
  // ----------------------------------------------------------------
  int          core_resets = 0;
  bit          ready_due = 1'b0;
  int          ready_due_resets = 0;
  bit          lb_held = 1'b0;
  logic [63:0] lb_held_data = '0;
  int          lb_held_resets = 0;

  always @(negedge rst_n)
    core_resets++;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (started && pt_ready !== 1'b0)
        fail("pt_ready high in core reset");
      if (started && lb_valid !== 1'b0)
        fail("lb_valid high in core reset");
      armed              = 1'b0;
      frame_loading      = 1'b0;
      frame_closed       = 1'b0;
      frames_since_reset = 0;
      ready_due          = 1'b0;
      last_progress      = cycle;
    end else if (started) begin
      if ($isunknown(pt_ready) || $isunknown(lb_valid))
        fail("pt_ready or lb_valid unknown");
      if (lb_valid === 1'b1 && $isunknown(lb_data))
        fail("lb_data unknown while lb_valid is high");

      if (ready_due && ready_due_resets == core_resets && pt_ready !== 1'b1)
        fail("pt_ready low in the cycle after the end record");
      ready_due = 1'b0;

      if (lb_held && lb_held_resets == core_resets) begin
        if (lb_valid !== 1'b1)
          fail({describe(lb_held_data), ": lb_valid fell before the record was taken"});
        else if (lb_data !== lb_held_data)
          fail({describe(lb_held_data), $sformatf(": lb_data changed to %016h before it was taken", lb_data)});
      end

      if (pt_valid && pt_ready === 1'b1) begin
        last_progress = cycle;
        if (frame_closed)
          fail("point accepted before the end record of the frame");
        if (!frame_loading) begin
          frame_loading     = 1'b1;
          frame_first_cycle = cycle;
          frame_points_sent = 0;
          own_overflow      = '0;
          for (int tile = 0; tile < TILES; tile++)
            tile_fill[tile] = 0;
        end
        count_point(pt_data);
        frame_points_sent++;
        if (pt_last) begin
          frame_loading = 1'b0;
          frame_closed  = 1'b1;
        end
      end else if (frame_closed && pt_ready === 1'b1) begin
        fail("pt_ready high between the last point and the end record");
      end

      if (lb_valid === 1'b1 && lb_ready) begin
        last_progress = cycle;
        if (lb_data[63:62] == REC_END) begin
          ready_due        = 1'b1;
          ready_due_resets = core_resets;
        end
        take_record(lb_data);
      end
    end

    lb_held        = rst_n && lb_valid === 1'b1 && !lb_ready;
    lb_held_data   = lb_data;
    lb_held_resets = core_resets;
    drive_ready();

    if (started && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    cycle++;
  end

  always @(posedge rp_clk) begin
    if (!rp_rst_n && started && rp_ack !== 1'b0)
      fail("rp_ack high in register-port reset");
    if (rp_rst_n && started && $isunknown(rp_ack))
      fail("rp_ack unknown");
    if (rp_rst_n && started && rp_ack === 1'b1 && !requester_busy)
      fail("rp_ack high with no access in progress");
  end

  // ----------------------------------------------------------------
  // Label stream ready
  // ----------------------------------------------------------------
  int lb_mode = LB_HIGH;
  int lb_low_percent = 50;
  int lb_hold = 0;
  bit stalls_on = 1'b0;

  // Called by the monitor after it has taken this edge's record, so the plan sees the frame as it stands.
  function automatic void drive_ready();
    if (stalls_on && armed && lb_valid === 1'b1) begin
      if (!stall_middle_done && lb_data[63:62] == REC_LABEL && label_records >= label_expected / 2) begin
        stall_middle_done = 1'b1;
        lb_hold = 4000;
      end
      if (!stall_box_done && lb_data[63:62] == REC_BOX_LOW) begin
        stall_box_done = 1'b1;
        lb_hold = 4000;
      end
    end
    // the last two boxes queued in the output buffer, so that the end record waits for room
    if (stalls_on && armed && !stall_tail_done && label_records == label_expected && tail_model.size() >= 5 &&
        tail_index == tail_model.size() - 5) begin
      stall_tail_done = 1'b1;
      lb_hold = 3000;
    end
    if (stalls_on && armed && !stall_end_done && label_records == label_expected &&
        tail_index == tail_model.size() - 1) begin
      stall_end_done = 1'b1;
      lb_hold = 2000;
    end
    if (lb_hold > 0) begin
      lb_ready <= 1'b0;
      lb_hold--;
    end else begin
      case (lb_mode)
        LB_HIGH:   lb_ready <= 1'b1;
        LB_RANDOM: lb_ready <= random_below(100) >= lb_low_percent;
        default:   lb_ready <= 1'b0;
      endcase
    end
  endfunction

  // ----------------------------------------------------------------
  // Point stream driver
  // ----------------------------------------------------------------
  // Inputs change a quarter period after an edge, with blocking assignments, so that no simulator can let a
  // flop take the new value at the edge. Outputs are sampled just after the edge, before the design updates.
  function automatic bit near_edge(input real time_ns, input real period, input real phase);
    real offset;
    offset = (time_ns - phase) - $floor((time_ns - phase) / (period / 2.0)) * (period / 2.0);
    return offset < 0.05 || offset > period / 2.0 - 0.05;
  endfunction

  task automatic clear_of_clk_edge();
    if (near_edge($realtime, clk_period, 0.0))
      #(clk_period / 4.0);
  endtask

  task automatic clear_of_rp_edge();
    if (near_edge($realtime, RP_PERIOD, rp_phase))
      #(RP_PERIOD / 4.0);
  endtask

  // Returns at the first edge in core reset, with the point still offered, so that the reset is seen
  // with a transfer pending. The caller starts the next frame or lowers pt_valid.
  task automatic send_points(input int first, input int count, input int idle_percent, output bit aborted);
    int index;
    bit offer;

    index = first;
    aborted = 1'b0;
    clear_of_clk_edge();
    while (index < first + count) begin
      offer    = random_below(100) >= idle_percent;
      pt_valid = offer;
      pt_data  = frame_points[index][47:0];
      pt_last  = frame_points[index][48];
      @(posedge clk);
      if (!rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (offer && pt_ready === 1'b1)
        index++;
      #(clk_period / 4.0);
    end
    pt_valid = 1'b0;
    pt_last  = 1'b0;
    pt_data  = 48'(next_random());
  endtask

  task automatic send_frame(input int idle_percent);
    bit aborted;
    send_points(0, frame_points.size(), idle_percent, aborted);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(input int target, input int limit);
    int waited;
    waited = 0;
    while (frames_done < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frame %0d did not end within %0d cycles", target, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_closed();
    while (!frame_closed) @(posedge clk);
  endtask

  task automatic wait_pending(input logic [1:0] kind);
    while (!(lb_valid === 1'b1 && lb_data[63:62] == kind)) @(posedge clk);
  endtask

  // ----------------------------------------------------------------
  // Register port requester
  // ----------------------------------------------------------------
  bit  requester_busy = 1'b0;
  int  request_hold = -1;
  real ack_seen_time = -1.0;
  real request_time = -1.0;
  real release_seen_time = -1.0;

  // Four-phase access. In a port reset the requester abandons the access, as its own logic is reset too.
  task automatic register_access(input bit write, input logic [5:0] address, input logic [15:0] data,
                                 output logic [15:0] read_data, output bit acknowledged);
    int waited;
    int hold_cycles;

    while (requester_busy) @(posedge rp_clk);
    requester_busy = 1'b1;
    acknowledged   = 1'b0;
    read_data      = '0;
    ack_seen_time  = -1.0;
    clear_of_rp_edge();
    while (requester_follows_reset && !rp_rst_n) begin
      @(posedge rp_clk);
      #(RP_PERIOD / 4.0);
    end
    rp_write     = write;
    rp_addr      = address;
    rp_wdata     = write ? data : 16'(next_random());
    rp_request   = 1'b1;
    request_time = $realtime;

    waited = 0;
    while (!acknowledged) begin
      @(posedge rp_clk);
      if (requester_follows_reset && !rp_rst_n) begin
        rp_request     = 1'b0;
        requester_busy = 1'b0;
        return;
      end
      if (rp_ack === 1'b1) begin
        acknowledged  = 1'b1;
        read_data     = rp_rdata;
        ack_seen_time = $realtime;
        last_progress = cycle;
      end else if (++waited > RP_TIMEOUT) begin
        fail($sformatf("no rp_ack for the access to %02h within %0d rp_clk cycles", address, RP_TIMEOUT));
        finish_run();
      end
    end
    // rp_ack and rp_rdata hold while the request stays up, across a core reset too
    hold_cycles = (request_hold >= 0) ? request_hold : random_below(3);
    for (int hold = 0; hold < hold_cycles; hold++) begin
      @(posedge rp_clk);
      if (requester_follows_reset && !rp_rst_n) begin
        rp_request     = 1'b0;
        requester_busy = 1'b0;
        return;
      end
      if (rp_ack !== 1'b1)
        fail($sformatf("rp_ack fell while the request to %02h was still up", address));
      else if (!write && rp_rdata !== read_data)
        fail($sformatf("rp_rdata changed from %04h to %04h while rp_ack was high", read_data, rp_rdata));
    end
    #(RP_PERIOD / 4.0);
    rp_request = 1'b0;

    waited = 0;
    while (1) begin
      @(posedge rp_clk);
      if (requester_follows_reset && !rp_rst_n)
        break;
      if (rp_ack === 1'b0) begin
        release_seen_time = $realtime;
        break;
      end
      if (++waited > RP_TIMEOUT) begin
        fail($sformatf("rp_ack stays high after the access to %02h", address));
        finish_run();
      end
    end
    #(RP_PERIOD / 4.0);
    rp_request     = 1'b0;
    rp_write       = 1'(next_random());
    rp_addr        = 6'(next_random());
    rp_wdata       = 16'(next_random());
    requester_busy = 1'b0;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [15:0] data);
    logic [15:0] unused;
    bit acknowledged;
    register_access(1'b1, address, data, unused, acknowledged);
    if (!acknowledged)
      fail($sformatf("write to %02h abandoned", address));
  endtask

  task automatic read_register(input logic [5:0] address, output logic [15:0] data);
    bit acknowledged;
    register_access(1'b0, address, 16'd0, data, acknowledged);
    if (!acknowledged)
      fail($sformatf("read of %02h abandoned", address));
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("register %02h (%s) reads %04h, expected %04h", address, what, data, value));
  endtask

  task automatic configure(input int radius, input int min_points);
    write_register(REG_RADIUS, 16'(radius));
    write_register(REG_MIN_POINTS, 16'(min_points));
  endtask

  function automatic logic [15:0] register_reset_value(input int address);
    case (address)
      REG_ID:         return ID_VALUE;
      REG_RADIUS:     return 16'(RADIUS_RESET);
      REG_MIN_POINTS: return 16'(MIN_POINTS_RESET);
      default:        return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] register_mask(input int address);
    case (address)
      REG_RADIUS:     return 16'h01ff;
      REG_MIN_POINTS: return 16'h1fff;
      REG_SCRATCH:    return 16'hffff;
      default:        return 16'h0000;
    endcase
  endfunction

  // Registers that a completed frame leaves behind, against its end record
  task automatic check_frame_registers(input string name, input bit idle);
    logic [63:0] record;
    longint      frame_cycles;
    int          sent;
    int          frames;
    int          dropped;
    int          errors_before;
    logic [15:0] status;

    record       = last_end_record;
    frame_cycles = last_frame_cycles;
    sent         = last_points_sent;
    frames       = frames_since_reset;
    dropped      = (sent > FRAME_POINTS) ? sent - FRAME_POINTS : 0;
    if (dropped > 8191)
      dropped = 8191;
    errors_before = errors;
    expect_register(REG_LAST_POINTS, 16'(record[12:0]), "LAST_POINTS");
    expect_register(REG_LAST_CLUSTERS, 16'(record[25:13]), "LAST_CLUSTERS");
    expect_register(REG_LAST_BOXES, 16'(record[34:26]), "LAST_BOXES");
    expect_register(REG_LAST_DROPPED, 16'(dropped), "LAST_DROPPED");
    expect_register(REG_LAST_BOXDROP, 16'(record[46:35]), "LAST_BOXDROP");
    expect_register(REG_CYCLES_LO, frame_cycles[15:0], "CYCLES_LO");
    expect_register(REG_CYCLES_HI, frame_cycles[31:16], "CYCLES_HI");
    if (idle) begin
      expect_register(REG_FRAMES, 16'(frames), "FRAMES");
      status = {6'd0, record[46:35] != 0, dropped != 0, record[61:58], 1'b0, PHASE_IDLE};
      expect_register(REG_STATUS, status, "STATUS idle");
    end
    report($sformatf("registers after %s", name), errors_before, $sformatf("cycles %0d", frame_cycles));
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  real reset_fall_time = -1.0;
  real reset_rise_time = -1.0;

  // Keeps an asynchronous edge at least 0.25 ns from every clock edge, so no simulator race decides it.
  function automatic bit clear_of_clocks(input real time_ns);
    real core_phase;
    real port_phase;
    core_phase = time_ns - $floor(time_ns / (clk_period / 2.0)) * (clk_period / 2.0);
    port_phase = (time_ns - rp_phase) - $floor((time_ns - rp_phase) / (RP_PERIOD / 2.0)) * (RP_PERIOD / 2.0);
    return core_phase > 0.25 && core_phase < clk_period / 2.0 - 0.25 && port_phase > 0.25 &&
           port_phase < RP_PERIOD / 2.0 - 0.25;
  endfunction

  task automatic pulse_reset(input bit core, input bit port, input real length);
    real step;
    step = 0.0;
    while (!clear_of_clocks($realtime + step) || !clear_of_clocks($realtime + step + length))
      step += 0.13;
    #(step);
    if (core)
      rst_n = 1'b0;
    if (port)
      rp_rst_n = 1'b0;
    reset_fall_time = $realtime;
    #(length);
    if (core)
      rst_n = 1'b1;
    if (port)
      rp_rst_n = 1'b1;
    reset_rise_time = $realtime;
    last_progress = cycle;
  endtask

  task automatic step_clear_of_clocks();
    while (!clear_of_clocks($realtime))
      #0.13;
  endtask

  // From a random start a reset synchronizer can already hold 0, and then no falling edge reaches the flops
  // that it resets, so those on a gated clock keep their start. Each reset is therefore released until its
  // synchronizer has risen and asserted again before the next edge of its clock, so no flop is clocked out
  // of reset. The outputs are judged from the second assertion on.
  task automatic power_on_reset(input real length);
    #0.5;
    rst_n    = 1'b0;
    rp_rst_n = 1'b0;

    // port synchronizer high for part of one rp_clk cycle
    @(posedge rp_clk);
    step_clear_of_clocks();
    rp_rst_n = 1'b1;
    repeat (2) @(posedge rp_clk);
    step_clear_of_clocks();
    rp_rst_n = 1'b0;

    // core synchronizers high for part of one clk cycle
    @(posedge clk);
    step_clear_of_clocks();
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    step_clear_of_clocks();
    rst_n   = 1'b0;
    started = 1'b1;

    #(length);
    rst_n    = 1'b1;
    rp_rst_n = 1'b1;
    wait_ready(2000, "after the power-on reset");
  endtask

  task automatic wait_ready(input int limit, input string when);
    int waited;
    waited = 0;
    while (pt_ready !== 1'b1) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("pt_ready not high within %0d cycles %s", limit, when));
        finish_run();
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------
  task automatic test_workload();
    string name;
    int    errors_before;
    int    first_frame;

    name = "workload";
    void'($value$plusargs("case=%s", name));
    power_on_reset(200.0);
    load_case(name);
    configure(frame_radius, frame_min_points);
    lb_mode = LB_HIGH;
    first_frame = frames_done;
    arm_frame(1);
    fork
      begin
        send_frame(0);
        send_frame(0);
      end
      begin
        wait_frames(first_frame + 1, 2000000);
        check_frame_registers({name, " first"}, 1'b0);
      end
    join
    wait_frames(first_frame + 2, 2000000);
    errors_before = errors;
    check_frame_registers({name, " second"}, 1'b1);
    $display("FIGURE frame_cycles %0d", worst_frame_cycles);
    report("workload frame cycles", errors_before, $sformatf("worst %0d", worst_frame_cycles));
  endtask

  // ----------------------------------------------------------------
  // Test: directed cases, one frame each
  // ----------------------------------------------------------------
  string case_list [$];

  function automatic void read_case_list();
    string text;
    string name;
    case_list.delete();
    if (!$value$plusargs("cases=%s", text))
      text = "two_boxes";
    name = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        if (name.len() > 0)
          case_list.push_back(name);
        name = "";
      end else begin
        name = {name, text.substr(i, i)};
      end
    end
    if (name.len() > 0)
      case_list.push_back(name);
  endfunction

  task automatic run_case(input string name, input int idle_percent);
    int first_frame;
    load_case(name);
    configure(frame_radius, frame_min_points);
    first_frame = frames_done;
    arm_frame(0);
    send_frame(idle_percent);
    wait_frames(first_frame + 1, 1000000);
    check_frame_registers(name, 1'b1);
  endtask

  task automatic test_directed();
    read_case_list();
    power_on_reset(200.0);
    lb_mode = LB_HIGH;
    foreach (case_list[i])
      run_case(case_list[i], (i % 2) * 25);
  endtask

  // ----------------------------------------------------------------
  // Test: back-pressure on the label stream
  // ----------------------------------------------------------------
  task automatic test_backpressure();
    int first_frame;
    int errors_before;
    read_case_list();
    power_on_reset(200.0);
    foreach (case_list[i]) begin
      load_case(case_list[i]);
      configure(frame_radius, frame_min_points);
      first_frame = frames_done;
      lb_mode = LB_LOW;
      lb_low_percent = 40 + 20 * (i % 2);
      stalls_on = 1'b1;
      arm_frame(0);
      fork
        send_frame(30);
        begin
          wait_closed();
          wait_cycles(3000);
          lb_mode = LB_RANDOM;
        end
      join
      wait_frames(first_frame + 1, 1000000);
      stalls_on = 1'b0;
      lb_mode = LB_HIGH;
      errors_before = errors;
      if (!stall_middle_done || !stall_end_done || (tail_model.size() > 1 && !stall_box_done) ||
          (tail_model.size() >= 5 && !stall_tail_done))
        fail($sformatf("stalls missed: clustering %0d, output %0d, last boxes %0d, end record %0d",
                       stall_middle_done, stall_box_done, stall_tail_done, stall_end_done));
      report($sformatf("stalls in %s", case_list[i]), errors_before,
             "load and build, clustering, output, last boxes, end");
      check_frame_registers(case_list[i], 1'b1);
    end
  endtask

  // ----------------------------------------------------------------
  // Test: register map
  // ----------------------------------------------------------------
  task automatic check_status(input logic [15:0] value, input logic [15:0] mask, input string what);
    logic [15:0] data;
    read_register(REG_STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("STATUS reads %04h in %s, expected %04h under mask %04h", data, what, value, mask));
  endtask

  task automatic test_registers();
    logic [15:0] data;
    logic [15:0] patterns [0:3];
    logic [15:0] expected [0:12];
    int errors_before;
    int first_frame;
    int radius_next;
    int min_points_next;
    logic [63:0] end_record;

    read_case_list();
    if (case_list.size() != 5) begin
      fail({"registers: +cases= names a radius pair, a MIN_POINTS 1 case, a case over 1,000 points and one ",
            "over 6,143 points"});
      finish_run();
    end
    power_on_reset(200.0);

    // reset values and unmapped reads
    errors_before = errors;
    for (int address = 0; address < 64; address++)
      expect_register(6'(address), register_reset_value(address), "reset value");
    report("register reset values", errors_before, "64 addresses");

    // writes to every address
    errors_before = errors;
    patterns[0] = 16'hffff;
    patterns[1] = 16'h0000;
    patterns[2] = 16'ha5a5;
    patterns[3] = 16'h5a5a;
    for (int address = 0; address < 13; address++)
      expected[address] = register_reset_value(address);
    for (int step = 0; step < 4; step++) begin
      for (int address = 0; address < 13; address++) begin
        write_register(6'(address), patterns[step] ^ 16'(address * 16'h0101));
        if (register_mask(address) != 0)
          expected[address] = (patterns[step] ^ 16'(address * 16'h0101)) & register_mask(address);
        expect_register(6'(address), expected[address], "after a write");
      end
    end
    for (int address = 13; address < 64; address++)
      write_register(6'(address), 16'hffff ^ 16'(address));
    for (int address = 0; address < 64; address++)
      expect_register(6'(address), (address < 13) ? expected[address] : 16'd0, "after unmapped writes");
    report("register writes", errors_before, "read-only kept, unmapped ignored");

    // RADIUS and MIN_POINTS written during a frame act on the next frame
    errors_before = errors;
    load_case(case_list[1]);
    radius_next     = frame_radius;
    min_points_next = frame_min_points;
    load_case(case_list[0]);
    configure(frame_radius, frame_min_points);
    write_register(REG_SCRATCH, 16'h0000);
    check_status(16'h0000, 16'hffff, "idle");
    first_frame = frames_done;
    arm_frame(0);
    fork
      send_frame(60);
      begin
        while (!frame_loading) @(posedge clk);
        write_register(REG_RADIUS, 16'(radius_next));
        write_register(REG_MIN_POINTS, 16'(min_points_next));
        if (frames_done != first_frame)
          fail("the frame ended before the radius write was acknowledged");
        expect_register(REG_RADIUS, 16'(radius_next), "written during a frame");
      end
    join
    wait_frames(first_frame + 1, 1000000);
    check_frame_registers(case_list[0], 1'b1);
    load_case(case_list[1]);
    arm_frame(0);
    send_frame(0);
    wait_frames(first_frame + 2, 1000000);
    check_frame_registers(case_list[1], 1'b1);
    report("radius written during a frame", errors_before, {case_list[0], " then ", case_list[1]});

    // MIN_POINTS 0 acts as 1, and phases with the flags of the frame in progress
    errors_before = errors;
    load_case(case_list[2]);
    if (frame_min_points != 1)
      fail($sformatf("case %s has MIN_POINTS %0d, not 1", case_list[2], frame_min_points));
    end_record = frame_records[frame_records.size() - 1];
    configure(frame_radius, 0);
    first_frame = frames_done;
    arm_frame(0);
    lb_mode = LB_LOW;
    fork
      send_frame(0);
      begin
        wait_pending(REC_LABEL);
        wait_cycles(200);
        check_status({6'd0, 1'b0, end_record[57:47] != 0, end_record[61:58], 1'b0, PHASE_CLUSTER}, 16'hffff,
                     "clustering");
        lb_mode = LB_HIGH;
        wait_pending(REC_BOX_LOW);
        lb_mode = LB_LOW;
        wait_cycles(200);
        check_status({6'd0, end_record[46:35] != 0, end_record[57:47] != 0, end_record[61:58], 1'b0,
                      PHASE_OUTPUT}, 16'hffff, "output");
        lb_mode = LB_HIGH;
      end
    join
    wait_frames(first_frame + 1, 1000000);
    check_frame_registers(case_list[2], 1'b1);
    report("MIN_POINTS 0 and status phases", errors_before, case_list[2]);

    // load and build phases, and flags cleared by a new frame
    errors_before = errors;
    load_case(case_list[3]);
    if (frame_points.size() < 1000)
      fail($sformatf("case %s has under 1,000 points", case_list[3]));
    configure(frame_radius, frame_min_points);
    first_frame = frames_done;
    arm_frame(0);
    begin
      bit aborted;
      send_points(0, 100, 0, aborted);
      wait_cycles(20);
      check_status(16'h0001, 16'hffff, "load");
      send_points(100, frame_points.size() - 100, 0, aborted);
      wait_cycles(20);
      check_status({13'd0, PHASE_BUILD}, 16'h0007, "build");
    end
    wait_frames(first_frame + 1, 1000000);
    check_frame_registers(case_list[3], 1'b1);
    report("load and build phases", errors_before, case_list[3]);

    // dropped points past the 13-bit count; the end record saturates at 2,047 in any case
    errors_before = errors;
    load_case(case_list[4]);
    if (frame_points.size() < FRAME_POINTS + 2048) begin
      fail($sformatf("case %s drops under 2,048 points", case_list[4]));
    end else begin
      logic [63:0] last_point;
      int          excess;
      excess     = frame_points.size() - 1 - FRAME_POINTS;
      last_point = frame_points.pop_back();
      while (frame_points.size() < FRAME_POINTS + 8191 + 8)
        frame_points.push_back(frame_points[FRAME_POINTS + random_below(excess)]);
      frame_points.push_back(last_point);
    end
    configure(frame_radius, frame_min_points);
    first_frame = frames_done;
    arm_frame(0);
    send_frame(0);
    wait_frames(first_frame + 1, 1000000);
    check_frame_registers(case_list[4], 1'b1);
    report("dropped point count saturates", errors_before, $sformatf("%0d points sent", frame_points.size()));

    // scratch after traffic
    errors_before = errors;
    write_register(REG_SCRATCH, 16'h3c3c);
    expect_register(REG_SCRATCH, 16'h3c3c, "SCRATCH");
    expect_register(REG_FRAMES, 16'(frames_since_reset), "FRAMES");
    report("frame counter", errors_before, $sformatf("%0d frames", frames_since_reset));
  endtask

  // ----------------------------------------------------------------
  // Test: core reset in each phase
  // ----------------------------------------------------------------
  // After the reset the first point is offered, and a read started, in the first cycle of each clock.
  task automatic after_core_reset(input string phase, input string name);
    int    errors_before;
    int    first_frame;
    logic [47:0] point;

    errors_before = errors;
    point = 48'(next_random()) ^ {16'(next_random()), 32'd0};
    single_point_frame(point);
    first_frame = frames_done;
    arm_frame(0);
    fork
      send_frame(0);
      begin
        expect_register(REG_RADIUS, 16'(RADIUS_RESET), "RADIUS after a core reset");
        expect_register(REG_MIN_POINTS, 16'(MIN_POINTS_RESET), "MIN_POINTS after a core reset");
        expect_register(REG_SCRATCH, 16'h0000, "SCRATCH after a core reset");
      end
    join
    wait_frames(first_frame + 1, 100000);
    report($sformatf("core reset in %s", phase), errors_before, "first cycle point and read");
    check_frame_registers("single point", 1'b1);

    load_case(name);
    configure(frame_radius, frame_min_points);
    write_register(REG_SCRATCH, 16'h9e37);
    first_frame = frames_done;
    arm_frame(0);
    send_frame(10);
    wait_frames(first_frame + 1, 1000000);
    check_frame_registers({name, " after the reset"}, 1'b1);
  endtask

  task automatic core_reset_now(input real length);
    pulse_reset(1'b1, 1'b0, length);
  endtask

  task automatic test_reset_core();
    string main_case;
    string long_case;
    int    first_frame;

    read_case_list();
    main_case = case_list[0];
    long_case = (case_list.size() > 1) ? case_list[1] : case_list[0];
    power_on_reset(200.0);
    lb_mode = LB_RANDOM;
    lb_low_percent = 30;

    // load: reset with a point offered
    load_case(long_case);
    configure(frame_radius, frame_min_points);
    write_register(REG_SCRATCH, 16'h1234);
    arm_frame(0);
    fork
      begin
        bit aborted;
        send_points(0, frame_points.size(), 20, aborted);
        if (!aborted)
          fail("the frame ended before the reset in load");
      end
      begin
        while (!frame_loading) @(posedge clk);
        while (frame_points_sent < frame_points.size() / 2) @(posedge clk);
        core_reset_now(RESET_MINIMUM);
      end
    join
    after_core_reset("load", main_case);

    // build
    load_case(long_case);
    configure(frame_radius, frame_min_points);
    arm_frame(0);
    send_frame(0);
    wait_cycles(3 + random_below(20));
    if (!frame_closed)
      fail("no frame in build for the reset");
    core_reset_now(RESET_MINIMUM + 40.0 * random_below(4));
    after_core_reset("build", main_case);

    // clustering, with the label stream stalled
    load_case(main_case);
    configure(frame_radius, frame_min_points);
    arm_frame(0);
    send_frame(0);
    while (label_records < 3) @(posedge clk);
    lb_hold = 500;
    wait_cycles(100);
    core_reset_now(RESET_MINIMUM);
    after_core_reset("clustering", main_case);

    // output, with a box record pending
    load_case(main_case);
    configure(frame_radius, frame_min_points);
    arm_frame(0);
    fork
      send_frame(0);
      begin
        wait_pending(REC_BOX_LOW);
        lb_hold = 500;
        wait_cycles(50);
        core_reset_now(RESET_MINIMUM);
      end
    join
    after_core_reset("output", main_case);

    // register transfer in flight, with the requester carrying on
    begin
      logic [15:0] data;
      bit          acknowledged;
      int          errors_before;
      errors_before = errors;
      write_register(REG_SCRATCH, 16'h5555);
      fork
        register_access(1'b0, REG_ID, 16'd0, data, acknowledged);
        begin
          wait (rp_req === 1'b1);
          #(20.0 + random_below(60));
          core_reset_now(RESET_MINIMUM);
        end
      join
      if (!acknowledged || data !== ID_VALUE)
        fail($sformatf("read of ID across a core reset returns %04h", data));
      report("core reset in a register transfer", errors_before, "read completes");
    end
    after_core_reset("register transfer", main_case);
  endtask

  // ----------------------------------------------------------------
  // Test: register-port reset alone, with the core running
  // ----------------------------------------------------------------
  task automatic port_reset_check(input string phase, input logic [15:0] scratch);
    int errors_before;
    errors_before = errors;
    pulse_reset(1'b0, 1'b1, RESET_MINIMUM);
    expect_register(REG_SCRATCH, scratch, "SCRATCH after a port reset");
    expect_register(REG_RADIUS, 16'(frame_radius), "RADIUS after a port reset");
    report($sformatf("port reset in %s", phase), errors_before, "first cycle read");
  endtask

  task automatic test_reset_port();
    string name;
    int    first_frame;
    int    errors_before;

    read_case_list();
    name = case_list[0];
    power_on_reset(200.0);
    load_case(name);
    configure(frame_radius, frame_min_points);
    write_register(REG_SCRATCH, 16'h2468);
    lb_mode = LB_LOW;
    lb_low_percent = 30;
    first_frame = frames_done;
    arm_frame(0);
    fork
      send_frame(40);
      begin
        while (!frame_loading) @(posedge clk);
        port_reset_check("load", 16'h2468);

        // a write in flight: it lands or not, but no other value appears
        begin
          logic [15:0] data;
          bit          acknowledged;
          errors_before = errors;
          fork
            register_access(1'b1, REG_SCRATCH, 16'h1357, data, acknowledged);
            begin
              wait (rp_req === 1'b1);
              #(random_below(160));
              pulse_reset(1'b0, 1'b1, RESET_MINIMUM);
            end
          join
          read_register(REG_SCRATCH, data);
          if (data !== 16'h1357 && (acknowledged || data !== 16'h2468))
            fail($sformatf("SCRATCH reads %04h after a write cut by a port reset", data));
          report("port reset in a register transfer", errors_before, $sformatf("SCRATCH %04h", data));
          write_register(REG_SCRATCH, 16'h2468);
        end

        wait_pending(REC_LABEL);
        port_reset_check("clustering", 16'h2468);
        lb_mode = LB_RANDOM;

        // a request during the reset is ignored
        wait_pending(REC_BOX_LOW);
        errors_before = errors;
        lb_hold = 300;
        requester_follows_reset = 1'b0;
        fork
          pulse_reset(1'b0, 1'b1, RESET_MINIMUM + 80.0);
          begin
            while (rp_rst_n) #1;
            @(posedge rp_clk);
            #(RP_PERIOD / 4.0);
            rp_write   = 1'b1;
            rp_addr    = REG_SCRATCH;
            rp_wdata   = 16'hbad0;
            rp_request = 1'b1;
            repeat (3) @(posedge rp_clk);
            #(RP_PERIOD / 4.0);
            rp_request = 1'b0;
          end
        join
        requester_follows_reset = 1'b1;
        expect_register(REG_SCRATCH, 16'h2468, "SCRATCH after a request in port reset");
        report("port reset ignores a request", errors_before, "output phase");
      end
    join
    wait_frames(first_frame + 1, 1000000);
    check_frame_registers(name, 1'b1);
  endtask

  // ----------------------------------------------------------------
  // Test: each reset in each cycle of a register transfer
  // ----------------------------------------------------------------
  // kind 0 core, 1 port, 2 both. The reset falls offset core cycles after the request rises.
  task automatic transfer_trial(input int kind, input bit write, input int offset, output bit failed);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] radius;
    logic [15:0] data;
    logic [15:0] after;
    bit          acknowledged;
    bit          seen;
    bit          core;
    bit          port;
    int          errors_before;

    errors_before    = errors;
    core      = kind != 1;
    port      = kind != 0;
    old_value = 16'(next_random()) | 16'h0001;
    new_value = ~old_value;
    radius    = 16'(1 + random_below(500));
    if (radius == 16'(RADIUS_RESET))
      radius++;
    write_register(REG_SCRATCH, old_value);
    write_register(REG_RADIUS, radius);

    request_hold = random_below(4);
    fork
      register_access(write, REG_SCRATCH, new_value, data, acknowledged);
      begin
        while (rp_req !== 1'b1) @(posedge clk);
        repeat (offset) @(posedge clk);
        #(0.3 + 0.01 * random_below(800));
        pulse_reset(core, port, RESET_MINIMUM);
      end
    join
    seen = acknowledged && ack_seen_time < reset_fall_time;
    request_hold = -1;

    // read value returned by the cut access
    if (!write && acknowledged) begin
      if (seen && data !== old_value)
        fail($sformatf("read answered before the reset returns %04h, expected %04h", data, old_value));
      if (!seen && data !== old_value && !(core && data === 16'h0000))
        fail($sformatf("read across the reset returns %04h", data));
    end

    // the next access, in the first rp_clk cycle after the reset when the requester is free
    read_register(REG_SCRATCH, after);
    if (core) begin
      if (write && !seen) begin
        if (after !== 16'h0000 && after !== new_value)
          fail($sformatf("SCRATCH reads %04h after a write cut by the reset, expected 0000 or %04h", after,
                         new_value));
      end else if (after !== 16'h0000) begin
        fail($sformatf("SCRATCH reads %04h after the reset, expected 0000", after));
      end
      expect_register(REG_RADIUS, 16'(RADIUS_RESET), "RADIUS after a core reset");
    end else begin
      if (write && seen && after !== new_value)
        fail($sformatf("SCRATCH reads %04h after a completed write, expected %04h", after, new_value));
      else if (write && !seen && after !== old_value && after !== new_value)
        fail($sformatf("SCRATCH reads %04h after a write cut by the reset", after));
      else if (!write && after !== old_value)
        fail($sformatf("SCRATCH reads %04h after a read cut by the reset, expected %04h", after, old_value));
      expect_register(REG_RADIUS, radius, "RADIUS after a port reset");
    end
    write_register(REG_SCRATCH, old_value ^ 16'h00ff);
    expect_register(REG_SCRATCH, old_value ^ 16'h00ff, "SCRATCH after the reset");
    failed = errors != errors_before;
    if (failed)
      $display("      in trial: %s reset, %s, %0d cycles after the request", (kind == 0) ? "core" :
               (kind == 1) ? "port" : "both", write ? "write" : "read", offset);
  endtask

  task automatic test_reset_transfer();
    int  errors_before;
    int  failures;
    bit  failed;
    int  span;
    string kinds [0:2];

    kinds[0] = "core";
    kinds[1] = "port";
    kinds[2] = "both";

    // both resets at their minimum length from the random start state
    power_on_reset(RESET_MINIMUM);
    errors_before = errors;
    for (int address = 0; address < 13; address++)
      expect_register(6'(address), register_reset_value(address), "after a minimum reset");
    report("both resets at minimum length", errors_before, "from a random start");

    // span of an undisturbed access with the longest request hold, in core cycles
    request_hold = 3;
    write_register(REG_SCRATCH, 16'h0f0f);
    request_hold = -1;
    span = int'((release_seen_time - request_time) / clk_period) + 4;
    $display("transfer of %0d core cycles from request to released acknowledge", span - 4);

    for (int kind = 0; kind < 3; kind++) begin
      errors_before = errors;
      failures = 0;
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= span; offset++) begin
          transfer_trial(kind, write[0], offset, failed);
          failures += failed;
        end
      end
      report($sformatf("%s reset in each transfer cycle", kinds[kind]), errors_before,
             $sformatf("%0d trials, %0d failed", 2 * (span + 1), failures));
    end

    // a request raised while the core is in reset waits for its end
    errors_before = errors;
    for (int trial = 0; trial < 8; trial++) begin
      logic [15:0] data;
      bit          acknowledged;
      write_register(REG_SCRATCH, 16'h7777);
      fork
        pulse_reset(1'b1, 1'b0, RESET_MINIMUM + 40.0 * trial);
        begin
          while (rst_n) #1;
          repeat (3) @(posedge rp_clk);
          register_access(1'b0, REG_SCRATCH, 16'd0, data, acknowledged);
          if (acknowledged && ack_seen_time < reset_rise_time)
            fail("rp_ack for a request raised in core reset before the reset ended");
          if (data !== 16'h0000)
            fail($sformatf("read raised in core reset returns %04h, expected 0000", data));
        end
      join
    end
    report("request raised in core reset", errors_before, "8 lengths");

    // the core side still works
    errors_before = errors;
    begin
      int first_frame;
      logic [47:0] point;
      point = 48'h7fff_8000_0001;
      single_point_frame(point);
      first_frame = frames_done;
      arm_frame(0);
      send_frame(0);
      wait_frames(first_frame + 1, 100000);
    end
    report("frame after the reset trials", errors_before, "single point");

    // test mode: scan_mode takes both resets straight from their ports
    errors_before = errors;
    scan_mode = 1'b1;
    write_register(REG_SCRATCH, 16'h4b1d);
    write_register(REG_RADIUS, 16'h0123);
    pulse_reset(1'b1, 1'b1, RESET_MINIMUM);
    for (int address = 0; address < 13; address++)
      expect_register(6'(address), register_reset_value(address), "after a reset in test mode");
    begin
      int first_frame;
      single_point_frame(48'h0001_7fff_8000);
      first_frame = frames_done;
      arm_frame(0);
      send_frame(0);
      wait_frames(first_frame + 1, 100000);
    end
    check_frame_registers("single point in test mode", 1'b1);
    scan_mode = 1'b0;
    report("resets in test mode", errors_before, "register reset values and a frame");
  endtask

  // ----------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------
  initial begin
    int unsigned seed;
    real         limit_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h9e37_79b9 + 32'h0bad_5eed;
    for (int i = 0; i < 8; i++)
      void'(next_random());
    rp_phase = 0.5 + 0.001 * random_below(38000);
    $display("run %s, clk %0.3f ns, rp_clk %0.1f ns at phase %0.3f ns", test_name, clk_period, RP_PERIOD, rp_phase);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(rp_phase);
        forever #(RP_PERIOD / 2.0) rp_clk = ~rp_clk;
      end
    join_none

    limit_ns = (test_name == "workload") ? 1500000.0 * clk_period : 1000000.0 * clk_period;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run over %0.0f ns", limit_ns));
        finish_run();
      end
    join_none

    if (test_name == "workload")
      test_workload();
    else if (test_name == "directed")
      test_directed();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "reset_core")
      test_reset_core();
    else if (test_name == "reset_port")
      test_reset_port();
    else if (test_name == "reset_transfer")
      test_reset_transfer();
    else
      fail({"unknown test ", test_name});
    wait_cycles(20);
    if (armed)
      fail($sformatf("frame %s still outstanding at the end of the run", armed_name));
    finish_run();
  end

endmodule
