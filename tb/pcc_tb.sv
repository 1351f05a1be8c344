`timescale 1ns/1ps

module pcc_tb;
  import pcc_pkg::*;

  // SIZES
  localparam int LANES = 4;
  localparam int PARAMETER_LINES = 16;
  localparam int LANE_LINES = 1 << 18;
  localparam int COMMAND_LINES = 1 << 17;
  localparam int EVENT_LINES = 1024;
  localparam int WORD_LINES = 1 << 17;
  localparam int RECORD_BEATS = 2 * RECORD_WORDS;
  localparam int FRAME_NUMBERS = 256;
  localparam logic [63:0] UNREAD = 64'h0123_4567_89AB_CDEF;

  // LIMITS
  localparam int LATENCY_LIMIT = 2150;
  localparam int CLEAR_CYCLES = 512;
  localparam int READY_DEADLINE = 600;
  localparam int QUIET_CYCLES = 2400;
  localparam int TAIL_CYCLES = 200;
  localparam int ERROR_LIMIT = 8;
  localparam int LEAST_SPACING = 2064;
  localparam int ACCEPT_DELAY = 2;
  localparam real LONGEST_RUN_NS = 5.0e6;

  // RESULT TIMING
  localparam int HEADER_WRITE_DELAY = 2;
  localparam int PIXEL_WRITE_DELAY = 284;
  localparam int PIXEL_WORDS = 64;
  localparam int BUFFER_WORDS = RING_WORDS / 2;
  localparam int BEAT_DELAY = 4;
  localparam int DUE_SLOTS = 8;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic cmd_valid;
  logic cmd_ready;
  logic [31:0] cmd_data;
  logic res_valid;
  logic res_ready;
  logic [31:0] res_data;
  logic res_last;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [13:0] scan_in;
  logic [13:0] scan_out;
  logic [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_rst_n;
  logic [LANES-1:0] lane_valid;
  logic [11:0] lane_data [LANES];

  pcc_top dut (
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_data(lane_data[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_data(lane_data[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_data(lane_data[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_data(lane_data[3])
  );

  // CASE FILES
  logic [31:0] parameters [PARAMETER_LINES];
  logic [15:0] lane0_lines [LANE_LINES];
  logic [15:0] lane1_lines [LANE_LINES];
  logic [15:0] lane2_lines [LANE_LINES];
  logic [15:0] lane3_lines [LANE_LINES];
  logic [63:0] command_lines [COMMAND_LINES];
  logic [63:0] event_lines [EVENT_LINES];
  logic [63:0] expected_words [WORD_LINES];
  logic [63:0] mask_words [WORD_LINES];

  string case_folder;
  int lane_count [LANES];
  int command_count;
  int event_count;
  int parameter_count;
  int word_count;
  int mask_count;
  int record_count;

  // RUN SETTINGS
  real period_ns;
  real sample_offset_ns;
  real end_time_ns;
  real lane_period_ns [LANES];
  logic [31:0] flags;
  logic print_figures;
  logic check_latency;
  logic toggle_ready;
  logic check_timing;
  logic [31:0] random_state;

  // BENCH STATE
  int errors;
  logic finished;
  int cycle;
  logic judging;
  logic reset_sampled;
  int core_hold;
  int lane_hold [LANES];
  int core_assertions;
  int core_assertions_seen;
  int cut_count;
  real stall_start_ns [EVENT_LINES];
  real stall_end_ns [EVENT_LINES];
  int stall_count;
  real events_end_ns;

  int command_index;
  int offered_index;
  int offer_start_cycle;
  int first_offer_index;
  logic first_offer_watch;
  int frame_end_count;
  int frame_end_cycle [FRAME_NUMBERS];
  int last_frame_end_cycle;

  int release_cycle;
  int drive_release_cycle;
  real core_release_ns;
  logic drive_in_reset;
  logic ready_watch;

  int record_index;
  int beat_index;
  logic held_watch;
  logic [31:0] held_data;
  logic held_last;
  logic [31:0] low_beat;
  logic [7:0] record_frame;
  int last_record_cycle;
  int latency_worst;
  int latencies;

  int accept_cycle [FRAME_NUMBERS];
  int write_cycle [FRAME_NUMBERS][RECORD_WORDS];
  int header_record;
  int pixel_record;
  int pixel_order;
  int read_record;
  int read_beat;
  int beat_due [DUE_SLOTS];
  int due_first;
  int due_count;

  int lane_position [LANES];
  longint lane_words [LANES];
  int lane_first [LANES];
  int lane_last [LANES];

  // REPORTING
  task automatic report_error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic int first_edge_after(real time_ns);
    int k;
    k = int'($floor(time_ns / period_ns - 0.5));
    if (k < 0)
      k = 0;
    while ((k + 0.5) * period_ns <= time_ns)
      k++;
    return k;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [15:0] lane_line(int lane, int index);
    case (lane)
      0: return lane0_lines[index];
      1: return lane1_lines[index];
      2: return lane2_lines[index];
      default: return lane3_lines[index];
    endcase
  endfunction

  // LOADING
  task automatic require_file(string name);
    int handle;
    handle = $fopen({case_folder, name}, "r");
    if (handle == 0) begin
      $display("ERROR missing case file %s%s", case_folder, name);
      $display("BENCH FAIL");
      $finish;
    end
    else
      $fclose(handle);
  endtask

  task automatic load_case();
    string test;
    string root;
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    case_folder = {root, "/", test, "/"};

    foreach (parameters[i])
      parameters[i] = '1;
    for (int i = 0; i < LANE_LINES; i++) begin
      lane0_lines[i] = '1;
      lane1_lines[i] = '1;
      lane2_lines[i] = '1;
      lane3_lines[i] = '1;
    end
    for (int i = 0; i < COMMAND_LINES; i++)
      command_lines[i] = '1;
    foreach (event_lines[i])
      event_lines[i] = '1;
    for (int i = 0; i < WORD_LINES; i++) begin
      expected_words[i] = '1;
      mask_words[i] = UNREAD;
    end

    require_file("params.hex");
    require_file("lane0.hex");
    require_file("lane1.hex");
    require_file("lane2.hex");
    require_file("lane3.hex");
    require_file("cmd.hex");
    require_file("events.hex");
    require_file("expected.hex");
    require_file("mask.hex");
    $readmemh({case_folder, "params.hex"}, parameters);
    $readmemh({case_folder, "lane0.hex"}, lane0_lines);
    $readmemh({case_folder, "lane1.hex"}, lane1_lines);
    $readmemh({case_folder, "lane2.hex"}, lane2_lines);
    $readmemh({case_folder, "lane3.hex"}, lane3_lines);
    $readmemh({case_folder, "cmd.hex"}, command_lines);
    $readmemh({case_folder, "events.hex"}, event_lines);
    $readmemh({case_folder, "expected.hex"}, expected_words);
    $readmemh({case_folder, "mask.hex"}, mask_words);

    // Parameters beyond the terminator take their defaults.
    parameter_count = 0;
    while (parameter_count < PARAMETER_LINES && parameters[parameter_count] != '1)
      parameter_count++;
    end_time_ns = (parameter_count > 0) ? parameters[0] * 1000.0 : 0.0;
    for (int n = 0; n < LANES; n++)
      lane_period_ns[n] = (parameter_count > 1 + n) ? parameters[1 + n] / 1000.0 : 10.0;
    flags = (parameter_count > 5) ? parameters[5] : 32'd0;
    print_figures = flags[0];
    check_latency = flags[1];
    toggle_ready = flags[2];
    check_timing = flags[3];
    random_state = {flags[31:16], 16'h5A3C} ^ 32'h9E37_0000;
    cut_count = (parameter_count > 6) ? parameter_count - 6 : 0;

    for (int n = 0; n < LANES; n++) begin
      lane_count[n] = 0;
      while (lane_count[n] < LANE_LINES && lane_line(n, lane_count[n]) != '1)
        lane_count[n]++;
    end
    command_count = 0;
    while (command_count < COMMAND_LINES && command_lines[command_count] != '1)
      command_count++;
    event_count = 0;
    while (event_count < EVENT_LINES && event_lines[event_count] != '1)
      event_count++;
    word_count = 0;
    while (word_count < WORD_LINES && expected_words[word_count] != '1)
      word_count++;
    record_count = word_count / RECORD_WORDS;

    $display("case %s: end %0.1f us, lanes %0d %0d %0d %0d lines, %0d commands, %0d events, %0d records, flags %h",
             case_folder, end_time_ns / 1000.0, lane_count[0], lane_count[1], lane_count[2], lane_count[3],
             command_count, event_count, record_count, flags);
    if (end_time_ns <= 0.0 || end_time_ns > LONGEST_RUN_NS)
      report_error($sformatf("params.hex gives an end time of %0.1f us", end_time_ns / 1000.0));
    if (end_time_ns > LONGEST_RUN_NS)
      end_time_ns = LONGEST_RUN_NS;
    for (int n = 0; n < LANES; n++) begin
      if (lane_period_ns[n] < 1.0)
        report_error($sformatf("params.hex gives lane %0d a period of %0.3f ns", n, lane_period_ns[n]));
      if (lane_count[n] == LANE_LINES)
        report_error($sformatf("lane%0d.hex has no terminator", n));
    end
    if (check_timing && toggle_ready)
      report_error("params.hex asks for the result timing check with res_ready toggled");
    if (command_count == COMMAND_LINES)
      report_error("cmd.hex has no terminator");
    if (event_count == EVENT_LINES)
      report_error("events.hex has no terminator");
    if (word_count == WORD_LINES)
      report_error("expected.hex has no terminator");
    if (word_count % RECORD_WORDS != 0)
      report_error($sformatf("expected.hex holds %0d words, not whole records", word_count));
    // A mask word may be all ones, so mask.hex is measured against expected.hex.
    mask_count = 0;
    while (mask_count < WORD_LINES && mask_words[mask_count] != UNREAD)
      mask_count++;
    if (mask_count != word_count + 1 || mask_words[word_count] != '1)
      report_error($sformatf("mask.hex holds %0d lines, not the %0d words of expected.hex and a terminator",
                             mask_count, word_count));
    for (int i = 1; i < command_count; i++)
      if (command_lines[i][63:32] < command_lines[i - 1][63:32])
        report_error($sformatf("cmd.hex line %0d goes back in time", i));
  endtask

  // EVENTS
  task automatic apply_event(int index);
    logic [3:0] kind;
    int lane;
    real start_ns;
    real length_ns;
    kind = event_lines[index][63:60];
    lane = int'(event_lines[index][59:56]);
    length_ns = real'(event_lines[index][55:32]);
    start_ns = real'(event_lines[index][31:0]);
    wait_until(start_ns);
    if (kind == 4'd1) begin
      core_hold++;
      core_assertions++;
      core_rst_n = 1'b0;
      wait_until(start_ns + length_ns);
      core_hold--;
      if (core_hold == 0) begin
        core_rst_n = 1'b1;
        core_release_ns = $realtime;
      end
    end
    else begin
      lane_hold[lane]++;
      rx_rst_n[lane] = 1'b0;
      wait_until(start_ns + length_ns);
      lane_hold[lane]--;
      if (lane_hold[lane] == 0)
        rx_rst_n[lane] = 1'b1;
    end
  endtask

  task automatic start_events();
    logic [3:0] kind;
    stall_count = 0;
    events_end_ns = 200.0;
    for (int i = 0; i < event_count; i++) begin
      kind = event_lines[i][63:60];
      if (kind < 4'd1 || kind > 4'd3 || (kind == 4'd2 && event_lines[i][59:56] >= LANES))
        report_error($sformatf("events.hex line %0d is not an event: %h", i, event_lines[i]));
      if (real'(event_lines[i][31:0]) + real'(event_lines[i][55:32]) > events_end_ns)
        events_end_ns = real'(event_lines[i][31:0]) + real'(event_lines[i][55:32]);
      if (check_timing && kind != 4'd2)
        report_error($sformatf("events.hex line %0d: the result timing check takes no core reset or stall", i));
      if (kind == 4'd3) begin
        stall_start_ns[stall_count] = real'(event_lines[i][31:0]);
        stall_end_ns[stall_count] = real'(event_lines[i][31:0]) + real'(event_lines[i][55:32]);
        stall_count++;
      end
      else if (kind == 4'd1 || (kind == 4'd2 && event_lines[i][59:56] < LANES)) begin
        automatic int index = i;
        fork
          apply_event(index);
        join_none
      end
    end
  endtask

  task automatic initial_reset();
    wait_until(200.0);
    core_hold--;
    if (core_hold == 0) begin
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
    end
    for (int n = 0; n < LANES; n++) begin
      lane_hold[n]--;
      if (lane_hold[n] == 0)
        rx_rst_n[n] = 1'b1;
    end
  endtask

  // LANES
  task automatic play_lane(int lane);
    real period;
    real edge_ns;
    logic [15:0] line;
    period = lane_period_ns[lane];
    for (int k = 0; !finished; k++) begin
      edge_ns = 2.0 + 2.0 * lane + k * period;
      wait_until(edge_ns - period / 2.0);
      rx_clk[lane] = 1'b0;
      line = (k < lane_count[lane]) ? lane_line(lane, k) : 16'h0000;
      lane_valid[lane] = line[12];
      lane_data[lane] = line[11:0];
      lane_position[lane] = k;
      wait_until(edge_ns);
      rx_clk[lane] = 1'b1;
      if (lane_valid[lane]) begin
        lane_words[lane]++;
        if (lane_first[lane] < 0)
          lane_first[lane] = k;
        lane_last[lane] = k;
      end
    end
  endtask

  // SCAN
  task automatic run_scan_clock();
    forever begin
      #20.0;
      scan_clk = ~scan_clk;
    end
  endtask

  // RING SCHEDULE
  function automatic int ring_buffer(int record, int word);
    return ((record * RECORD_WORDS + word) % RING_WORDS) / BUFFER_WORDS;
  endfunction

  // Pixel words are written as own-peak words of partitions 0 to 3, then foreign words.
  function automatic int pixel_word(int order);
    return 1 + 8 * (order / 8) + 2 * (order % 4) + (order % 8) / 4;
  endfunction

  function automatic int pixel_write_cycle(int record, int order);
    return accept_cycle[record] + PIXEL_WRITE_DELAY + BINS * (order / 8) + order % 8;
  endfunction

  task automatic take_marker();
    if (frame_end_count >= FRAME_NUMBERS)
      report_error("the result timing check follows at most 256 records");
    else if (frame_end_count > 0 && offer_start_cycle - frame_end_cycle[frame_end_count - 1] < LEAST_SPACING)
      report_error($sformatf("end marker %0d comes %0d cycles after the last, so its acceptance is unknown",
                             frame_end_count, offer_start_cycle - frame_end_cycle[frame_end_count - 1]));
    else
      accept_cycle[frame_end_count] = offer_start_cycle + ACCEPT_DELAY;
  endtask

  // One cycle of the buffer ports: a header or a pixel word written, then a beat read.
  task automatic schedule_cycle(int c);
    logic writing;
    int write_buffer;
    int word;
    writing = 1'b0;
    write_buffer = 0;
    if (header_record < frame_end_count && accept_cycle[header_record] + HEADER_WRITE_DELAY == c) begin
      write_cycle[header_record][0] = c;
      write_buffer = ring_buffer(header_record, 0);
      writing = 1'b1;
      header_record++;
    end
    else if (pixel_record < header_record && pixel_write_cycle(pixel_record, pixel_order) <= c) begin
      word = pixel_word(pixel_order);
      write_cycle[pixel_record][word] = c;
      write_buffer = ring_buffer(pixel_record, word);
      writing = 1'b1;
      pixel_order++;
      if (pixel_order == PIXEL_WORDS) begin
        pixel_order = 0;
        pixel_record++;
      end
    end

    if (read_record < header_record) begin
      word = read_beat / 2;
      if (write_cycle[read_record][word] >= 0 && write_cycle[read_record][word] < c
          && !(writing && write_buffer == ring_buffer(read_record, word))) begin
        if (due_count == DUE_SLOTS)
          report_error("more beats read than the port has taken");
        else begin
          beat_due[(due_first + due_count) % DUE_SLOTS] = c + BEAT_DELAY;
          due_count++;
        end
        read_beat++;
        if (read_beat == RECORD_BEATS) begin
          read_beat = 0;
          read_record++;
        end
      end
    end
  endtask

  task automatic check_beat_cycle(int at_cycle);
    if (due_count == 0)
      report_error($sformatf("record %0d beat %0d left with no read due for it", record_index, beat_index));
    else begin
      if (at_cycle != beat_due[due_first])
        report_error($sformatf("record %0d beat %0d left in cycle %0d, due in cycle %0d", record_index, beat_index,
                               at_cycle, beat_due[due_first]));
      due_first = (due_first + 1) % DUE_SLOTS;
      due_count--;
    end
  endtask

  // RECORDS CUT BY A CORE RESET
  // Parameters from the seventh on give, for each core reset of events.hex in turn, the
  // records finished by it (bits 31:16) and the records kept before it (bits 15:0). The
  // reset drops every kept record that the port has not finished.
  task automatic cut_records(int reset);
    int whole;
    int kept;
    if (reset >= cut_count) begin
      report_error($sformatf("core reset %0d has no parameter word for the records it cuts", reset));
      return;
    end
    whole = int'(parameters[6 + reset][31:16]);
    kept = int'(parameters[6 + reset][15:0]);
    if (record_index < whole)
      report_error($sformatf("core reset %0d came after %0d whole records, not the %0d finished by then", reset,
                             record_index, whole));
    if (record_index > kept || (record_index == kept && beat_index != 0))
      report_error($sformatf("core reset %0d came in record %0d beat %0d, past the %0d records kept before it",
                             reset, record_index, beat_index, kept));
    record_index = kept;
  endtask

  // RESULT BEATS
  task automatic take_beat(int at_cycle);
    int word;
    logic [63:0] got;
    int frame;
    int latency;
    if (check_timing)
      check_beat_cycle(at_cycle);
    if (record_index >= record_count) begin
      report_error($sformatf("beat %0d of an extra record %0d (%0d expected): %h", beat_index, record_index,
                             record_count, res_data));
      beat_index = (beat_index + 1) % RECORD_BEATS;
      if (beat_index == 0)
        record_index++;
      return;
    end
    if (res_last !== (beat_index == RECORD_BEATS - 1))
      report_error($sformatf("record %0d beat %0d has res_last %b", record_index, beat_index, res_last));
    if (beat_index % 2 == 0)
      low_beat = res_data;
    else begin
      word = record_index * RECORD_WORDS + beat_index / 2;
      got = {res_data, low_beat};
      if (beat_index == 1)
        record_frame = got[63:56];
      if (((got ^ expected_words[word]) & mask_words[word]) != 64'd0)
        report_error($sformatf("MISMATCH record %0d word %0d got %h expected %h mask %h", record_index,
                               beat_index / 2, got, expected_words[word], mask_words[word]));
    end
    beat_index++;
    if (beat_index == RECORD_BEATS) begin
      frame = int'(record_frame);
      if (frame_end_count <= frame && frame_end_count < FRAME_NUMBERS)
        report_error($sformatf("record %0d carries frame %0d, but only %0d end markers were taken since reset",
                               record_index, frame, frame_end_count));
      else begin
        latency = at_cycle - frame_end_cycle[frame];
        latencies++;
        if (latency > latency_worst)
          latency_worst = latency;
        if (check_latency && latency > LATENCY_LIMIT)
          report_error($sformatf("record %0d (frame %0d) ended %0d cycles after its FRAME_END, over %0d",
                                 record_index, frame, latency, LATENCY_LIMIT));
      end
      record_index++;
      beat_index = 0;
      last_record_cycle = at_cycle;
    end
  endtask

  // END OF RUN
  task automatic finish_run(logic at_end_time);
    longint words;
    longint cycles;
    if (at_end_time)
      $display("end time %0.1f us reached at cycle %0d", end_time_ns / 1000.0, cycle);
    if (record_index < record_count)
      report_error($sformatf("watchdog: %0d of %0d records received by the end time", record_index, record_count));
    if (beat_index != 0)
      report_error($sformatf("record %0d stopped at beat %0d", record_index, beat_index));
    if (command_index < command_count)
      report_error($sformatf("watchdog: %0d of %0d command words transferred by the end time", command_index,
                             command_count));
    if (print_figures) begin
      words = 0;
      cycles = 0;
      for (int n = 0; n < LANES; n++)
        if (lane_first[n] >= 0) begin
          words += lane_words[n];
          cycles += lane_last[n] - lane_first[n] + 1;
        end
      if (latencies == 0 || cycles == 0)
        report_error("no record or no lane word to give the figures");
      else begin
        $display("FIGURE result_latency_cycles %0d", latency_worst);
        $display("FIGURE lane_load_pct %0d", (100 * words) / cycles);
      end
    end
    if (errors != 0)
      $display("BENCH FAIL after %0d errors", errors);
    else
      $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  function automatic logic all_played();
    logic done;
    done = 1'b1;
    for (int n = 0; n < LANES; n++)
      if (lane_position[n] < lane_count[n])
        done = 1'b0;
    return done;
  endfunction

  // CYCLE CHECKS
  // Outputs are sampled shortly before each rising edge and inputs change shortly after it.
  task automatic sample_cycle(int c);
    logic in_reset;
    in_reset = !core_rst_n;
    if (c >= 2)
      judging = 1'b1;

    if (core_assertions != core_assertions_seen) begin
      core_assertions_seen = core_assertions;
      held_watch = 1'b0;
      if (cut_count > 0)
        cut_records(core_assertions_seen - 1);
      else if (beat_index != 0)
        report_error($sformatf("a core reset cut record %0d at beat %0d", record_index, beat_index));
      beat_index = 0;
      frame_end_count = 0;
      ready_watch = 1'b0;
      first_offer_watch = 1'b0;
    end

    if (in_reset) begin
      if (judging && cmd_ready)
        report_error("cmd_ready high while core_rst_n is low");
      if (judging && res_valid)
        report_error("res_valid high while core_rst_n is low");
      frame_end_count = 0;
      beat_index = 0;
      ready_watch = 1'b0;
      first_offer_watch = 1'b0;
    end
    else begin
      // Cycles after a release count from the first rising edge after it.
      if (reset_sampled) begin
        release_cycle = first_edge_after(core_release_ns);
        ready_watch = 1'b1;
      end

      if (ready_watch) begin
        if (cmd_ready) begin
          ready_watch = 1'b0;
          if (c - release_cycle < CLEAR_CYCLES)
            report_error($sformatf("cmd_ready rose %0d cycles after the reset release, before the %0d-cycle clear",
                                   c - release_cycle, CLEAR_CYCLES));
        end
        else if (c - release_cycle > READY_DEADLINE) begin
          report_error($sformatf("cmd_ready still low %0d cycles after the reset release", c - release_cycle));
          ready_watch = 1'b0;
        end
      end

      if (cmd_valid && cmd_ready) begin
        if (first_offer_watch && command_index == first_offer_index) begin
          first_offer_watch = 1'b0;
          if (c - drive_release_cycle < CLEAR_CYCLES)
            report_error($sformatf("command %0d, offered in the first cycle after the release, was taken %0d cycles after it",
                                   command_index, c - drive_release_cycle));
        end
        if (command_lines[command_index][31:28] == OPCODE_FRAME_END) begin
          if (check_timing)
            take_marker();
          frame_end_cycle[frame_end_count % FRAME_NUMBERS] = offer_start_cycle;
          frame_end_count++;
          last_frame_end_cycle = c;
        end
        command_index++;
      end

      if (held_watch && (!res_valid || res_data != held_data || res_last != held_last))
        report_error($sformatf("beat %0d of record %0d changed or was withdrawn while res_ready was low", beat_index,
                               record_index));
      if (check_timing)
        schedule_cycle(c);
      if (res_valid && res_ready)
        take_beat(c);
    end
    held_watch = judging && !in_reset && res_valid && !res_ready;
    held_data = res_data;
    held_last = res_last;
    reset_sampled = in_reset;
  endtask

  task automatic drive_cycle(int k);
    logic stalled;
    real now;
    now = $realtime;

    if (!core_rst_n)
      offered_index = -1;
    else if (drive_in_reset)
      drive_release_cycle = first_edge_after(core_release_ns);
    drive_in_reset = !core_rst_n;
    if (command_index < command_count && k >= int'(command_lines[command_index][63:32])) begin
      if (offered_index != command_index) begin
        offered_index = command_index;
        offer_start_cycle = k;
      end
      cmd_valid = 1'b1;
      cmd_data = command_lines[command_index][31:0];
      if (core_rst_n && k == drive_release_cycle) begin
        first_offer_index = command_index;
        first_offer_watch = 1'b1;
      end
    end
    else begin
      random_state = next_random(random_state);
      cmd_valid = 1'b0;
      cmd_data = random_state;
    end

    stalled = 1'b0;
    for (int i = 0; i < stall_count; i++)
      if (now >= stall_start_ns[i] && now < stall_end_ns[i])
        stalled = 1'b1;
    random_state = next_random(random_state);
    res_ready = !stalled && (!toggle_ready || random_state[7]);
  endtask

  // MAIN
  initial begin : main
    real edge_ns;
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    judging = 1'b0;
    reset_sampled = 1'b1;
    core_hold = 1;
    core_assertions = 0;
    core_assertions_seen = 0;
    stall_count = 0;
    command_index = 0;
    offered_index = -1;
    offer_start_cycle = 0;
    first_offer_index = -1;
    first_offer_watch = 1'b0;
    frame_end_count = 0;
    foreach (frame_end_cycle[i])
      frame_end_cycle[i] = 0;
    last_frame_end_cycle = 0;
    release_cycle = 0;
    drive_release_cycle = 0;
    core_release_ns = 200.0;
    drive_in_reset = 1'b1;
    ready_watch = 1'b0;
    record_index = 0;
    beat_index = 0;
    held_watch = 1'b0;
    held_data = 32'd0;
    held_last = 1'b0;
    low_beat = 0;
    record_frame = 0;
    last_record_cycle = 0;
    latency_worst = 0;
    latencies = 0;
    foreach (accept_cycle[i])
      accept_cycle[i] = 0;
    foreach (write_cycle[i, j])
      write_cycle[i][j] = -1;
    header_record = 0;
    pixel_record = 0;
    pixel_order = 0;
    read_record = 0;
    read_beat = 0;
    foreach (beat_due[i])
      beat_due[i] = 0;
    due_first = 0;
    due_count = 0;
    for (int n = 0; n < LANES; n++) begin
      lane_hold[n] = 1;
      lane_position[n] = 0;
      lane_words[n] = 0;
      lane_first[n] = -1;
      lane_last[n] = -1;
      lane_valid[n] = 1'b0;
      lane_data[n] = 12'd0;
    end
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    rx_clk = '0;
    rx_rst_n = '0;
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
    res_ready = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core_clk period %0.3f ns", period_ns);
    sample_offset_ns = period_ns / 8.0;
    load_case();

    fork
      initial_reset();
      run_scan_clock();
      play_lane(0);
      play_lane(1);
      play_lane(2);
      play_lane(3);
    join_none
    start_events();

    for (int k = 0; ; k++) begin
      edge_ns = (k + 0.5) * period_ns;
      if (k > 0) begin
        wait_until(edge_ns - sample_offset_ns);
        cycle = k - 1;
        sample_cycle(k - 1);
        if ($realtime >= end_time_ns)
          finish_run(1'b1);
        if (record_index == record_count && beat_index == 0 && command_index == command_count && all_played()
            && $realtime > events_end_ns && k - 1 >= last_frame_end_cycle + QUIET_CYCLES
            && k - 1 >= last_record_cycle + TAIL_CYCLES && !ready_watch && core_rst_n)
          finish_run(1'b0);
      end
      wait_until(edge_ns);
      core_clk = 1'b1;
      wait_until(edge_ns + sample_offset_ns);
      drive_cycle(k);
      wait_until((k + 1) * period_ns);
      core_clk = 1'b0;
    end
  end

  // RESULT PORT RULES
  property result_held;
    @(posedge core_clk) disable iff (!core_rst_n || !judging)
      res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_last);
  endproperty

  property ready_low_in_reset;
    @(posedge core_clk) disable iff (!judging)
      !core_rst_n |-> !cmd_ready && !res_valid;
  endproperty

  result_held_check: assert property (result_held)
    else report_error("result beat changed or was withdrawn while res_ready was low");

  reset_outputs_check: assert property (ready_low_in_reset)
    else report_error("cmd_ready or res_valid high while core_rst_n is low");

endmodule
