`timescale 1ns/1ps

module pcc_part_tb;
  import pcc_pkg::*;

  // SIZES
  localparam int PARAMETER_LINES = 16;
  localparam int PHOTON_LINES = 1 << 18;
  localparam int CONFIG_LINES = 4096;
  localparam int WORD_LINES = 1 << 16;
  localparam int RESET_LINES = 1024;
  localparam int DRAIN_WORDS = 2 * PIXELS;
  localparam logic [63:0] UNREAD = 64'h0123_4567_89AB_CDEF;

  // LIMITS
  localparam int CLEAR_CYCLES = 512;
  localparam int CLEAR_DEADLINE = 600;
  localparam real RESET_NS = 200.0;
  localparam int TAIL_CYCLES = 200;
  localparam int ERROR_LIMIT = 8;
  localparam real LONGEST_RUN_NS = 5.0e6;

  // PORTS
  logic core_clk;
  logic rst_n;
  logic ph_valid;
  logic [2:0] ph_pixel;
  logic [7:0] ph_bin;
  logic frame_swap;
  logic [7:0] cfg_code;
  logic [2:0] cfg_own_shift;
  logic [15:0] cfg_shots;
  logic [18:0] cfg_peak_threshold;
  logic [18:0] cfg_foreign_threshold;
  logic [3:0] cfg_exclusion;
  logic drain_done;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic scan_en;
  logic test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  pcc_part dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ph_valid(ph_valid),
    .ph_pixel(ph_pixel),
    .ph_bin(ph_bin),
    .frame_swap(frame_swap),
    .cfg_code(cfg_code),
    .cfg_own_shift(cfg_own_shift),
    .cfg_shots(cfg_shots),
    .cfg_peak_threshold(cfg_peak_threshold),
    .cfg_foreign_threshold(cfg_foreign_threshold),
    .cfg_exclusion(cfg_exclusion),
    .drain_done(drain_done),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE FILES
  logic [31:0] parameters [PARAMETER_LINES];
  logic [31:0] photon_lines [PHOTON_LINES];
  logic [79:0] config_lines [CONFIG_LINES];
  logic [63:0] expected_words [WORD_LINES];
  logic [63:0] mask_words [WORD_LINES];
  logic [63:0] reset_lines [RESET_LINES];

  string case_folder;
  int parameter_count;
  int photon_count;
  int config_count;
  int word_count;
  int mask_count;
  int reset_count;
  int swap_lines;

  // RUN SETTINGS
  real period_ns;
  real sample_offset_ns;
  real end_time_ns;
  logic [31:0] flags;
  logic toggle_ready;
  logic busy_in_reset;
  logic [31:0] random_state;

  // BENCH STATE
  int errors;
  int cycle;
  logic judging;
  real release_ns;
  logic release_armed;
  int release_cycle;
  logic started;
  int reset_index;
  int reset_wait;
  logic reset_pending;
  int resets_applied;
  int words_cut;
  int play_index;
  int config_index;
  int drains_open;
  int swaps;
  int last_swap_cycle;
  int last_done_cycle;
  int word_index;
  int last_word_cycle;
  int swap_wait_cycles;
  logic [1:0] ready_history;

  // REPORTING
  task automatic report_error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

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
    case_folder = {root, "/part_", test, "/"};

    foreach (parameters[i])
      parameters[i] = '1;
    for (int i = 0; i < PHOTON_LINES; i++)
      photon_lines[i] = '1;
    foreach (config_lines[i])
      config_lines[i] = '1;
    for (int i = 0; i < WORD_LINES; i++) begin
      expected_words[i] = '1;
      mask_words[i] = UNREAD;
    end
    foreach (reset_lines[i])
      reset_lines[i] = '1;

    require_file("params.hex");
    require_file("ph.hex");
    require_file("cfg.hex");
    require_file("expected.hex");
    require_file("mask.hex");
    require_file("resets.hex");
    $readmemh({case_folder, "params.hex"}, parameters);
    $readmemh({case_folder, "ph.hex"}, photon_lines);
    $readmemh({case_folder, "cfg.hex"}, config_lines);
    $readmemh({case_folder, "expected.hex"}, expected_words);
    $readmemh({case_folder, "mask.hex"}, mask_words);
    $readmemh({case_folder, "resets.hex"}, reset_lines);

    parameter_count = 0;
    while (parameter_count < PARAMETER_LINES && parameters[parameter_count] != '1)
      parameter_count++;
    end_time_ns = (parameter_count > 0) ? parameters[0] * 1000.0 : 0.0;
    flags = (parameter_count > 1) ? parameters[1] : 32'd0;
    toggle_ready = flags[2];
    busy_in_reset = flags[3];
    random_state = {flags[31:16], 16'h5A3C} ^ 32'h9E37_0000;

    photon_count = 0;
    swap_lines = 0;
    while (photon_count < PHOTON_LINES && photon_lines[photon_count] != '1) begin
      if (photon_lines[photon_count][31])
        swap_lines++;
      photon_count++;
    end
    config_count = 0;
    while (config_count < CONFIG_LINES && config_lines[config_count] != '1)
      config_count++;
    word_count = 0;
    while (word_count < WORD_LINES && expected_words[word_count] != '1)
      word_count++;
    // A mask word may be all ones, so mask.hex is measured against expected.hex.
    mask_count = 0;
    while (mask_count < WORD_LINES && mask_words[mask_count] != UNREAD)
      mask_count++;
    reset_count = 0;
    while (reset_count < RESET_LINES && reset_lines[reset_count] != '1)
      reset_count++;

    $display("case %s: end %0.1f us, %0d photon lines, %0d swaps, %0d configurations, %0d words, %0d resets, flags %h",
             case_folder, end_time_ns / 1000.0, photon_count, swap_lines, config_count, word_count, reset_count,
             flags);
    if (end_time_ns <= 0.0 || end_time_ns > LONGEST_RUN_NS)
      report_error($sformatf("params.hex gives an end time of %0.1f us", end_time_ns / 1000.0));
    if (end_time_ns > LONGEST_RUN_NS)
      end_time_ns = LONGEST_RUN_NS;
    if (photon_count == PHOTON_LINES)
      report_error("ph.hex has no terminator");
    if (config_count < swap_lines)
      report_error($sformatf("cfg.hex holds %0d lines for %0d swaps", config_count, swap_lines));
    if (word_count != DRAIN_WORDS * swap_lines)
      report_error($sformatf("expected.hex holds %0d words for %0d swaps", word_count, swap_lines));
    if (mask_count != word_count + 1 || mask_words[word_count] != '1)
      report_error($sformatf("mask.hex holds %0d lines, not the %0d words of expected.hex and a terminator",
                             mask_count, word_count));
    if (reset_count == RESET_LINES)
      report_error("resets.hex has no terminator");
    for (int i = 0; i < reset_count; i++) begin
      if (reset_line(i) > photon_count || (i > 0 && reset_line(i) < reset_line(i - 1)))
        report_error($sformatf("resets.hex line %0d names photon line %0d", i, reset_line(i)));
      if (reset_delay_ns(i) >= period_ns || reset_length_ns(i) < RESET_NS)
        report_error($sformatf("resets.hex line %0d: fall %0.1f ns into the cycle, %0.0f ns long", i,
                               reset_delay_ns(i), reset_length_ns(i)));
      if (reset_whole(i) > swap_lines)
        report_error($sformatf("resets.hex line %0d needs %0d whole drains of %0d", i, reset_whole(i), swap_lines));
    end
  endtask

  // RESET EVENTS
  // A reset plays in the cycle in which its photon line is due, after its wait of cycles
  // with rst_n high. rst_n falls after the given delay from the input change of that cycle
  // and rises at the first falling edge of core_clk once the length has passed.
  function automatic int reset_line(int index);
    return int'(reset_lines[index][63:44]);
  endfunction

  function automatic int reset_whole(int index);
    return int'(reset_lines[index][43:32]);
  endfunction

  function automatic real reset_length_ns(int index);
    return real'(reset_lines[index][31:20]);
  endfunction

  function automatic int reset_wait_cycles(int index);
    return int'(reset_lines[index][19:8]);
  endfunction

  function automatic real reset_delay_ns(int index);
    return real'(reset_lines[index][7:0]) / 10.0;
  endfunction

  task automatic apply_reset(int index);
    int fall_cycle;
    int open_words;
    #(reset_delay_ns(index));
    fall_cycle = int'($floor($realtime / period_ns - 0.5));
    open_words = DRAIN_WORDS * swaps - word_index;
    $display("reset %0d in cycle %0d, %0d after frame_swap: res_valid %b, res_ready %b, drain_done %b, %0d %s",
             index, fall_cycle, fall_cycle - last_swap_cycle, res_valid, res_ready, drain_done, open_words,
             "words of open drains not taken");
    rst_n = 1'b0;
    reset_pending = 1'b0;
    resets_applied++;
    if (word_index < DRAIN_WORDS * reset_whole(index))
      report_error($sformatf("reset %0d: %0d result words taken, not the %0d of the drains finished by then", index,
                             word_index, DRAIN_WORDS * reset_whole(index)));
    else if (open_words > 0) begin
      // A reset ends the open drains, so their words not yet taken are never sent.
      words_cut += open_words;
      word_index = DRAIN_WORDS * swaps;
    end
    drains_open = 0;
    started = 1'b0;
    release_ns = $ceil(($realtime + reset_length_ns(index)) / period_ns) * period_ns;
    release_armed = 1'b1;
  endtask

  // RESULT WORDS
  task automatic take_word(int c);
    if (word_index >= word_count)
      report_error($sformatf("extra result word %0d (%0d expected): %h", word_index, word_count, res_data));
    else begin
      if (word_index / DRAIN_WORDS >= swaps)
        report_error($sformatf("result word %0d came before the frame_swap of its drain", word_index));
      if (((res_data ^ expected_words[word_index]) & mask_words[word_index]) != 64'd0)
        report_error($sformatf("MISMATCH drain %0d word %0d got %h expected %h mask %h", word_index / DRAIN_WORDS,
                               word_index % DRAIN_WORDS, res_data, expected_words[word_index],
                               mask_words[word_index]));
    end
    word_index++;
    last_word_cycle = c;
  endtask

  // END OF RUN
  task automatic finish_run(logic at_end_time);
    if (at_end_time)
      $display("end time %0.1f us reached at cycle %0d", end_time_ns / 1000.0, cycle);
    if (!started)
      report_error("watchdog: drain_done never pulsed for the clear after reset");
    if (play_index < photon_count)
      report_error($sformatf("watchdog: %0d of %0d photon lines played by the end time", play_index, photon_count));
    if (resets_applied < reset_count)
      report_error($sformatf("watchdog: %0d of %0d resets applied by the end time", resets_applied, reset_count));
    if (drains_open != 0)
      report_error($sformatf("watchdog: %0d drains without drain_done at the end time", drains_open));
    if (word_index < word_count)
      report_error($sformatf("watchdog: %0d of %0d result words received by the end time", word_index, word_count));
    $display("%0d swaps, %0d result words, swaps waited %0d cycles for drain_done", swaps, word_index, swap_wait_cycles);
    if (reset_count > 0)
      $display("%0d resets, %0d result words cut by them", resets_applied, words_cut);
    if (errors != 0)
      $display("BENCH FAIL after %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // CYCLE CHECKS
  // Outputs are sampled shortly before each rising edge and inputs change shortly after it.
  task automatic sample_cycle(int c);
    if (c >= 2)
      judging = 1'b1;

    if (!rst_n) begin
      if (judging && (res_valid || drain_done))
        report_error("res_valid or drain_done high while rst_n is low");
    end
    else begin
      // A word in cycle c needs res_ready high in cycle c - 2, which the partition registered at edge c - 1.
      if (res_valid && !ready_history[1])
        report_error("res_valid high two cycles after res_ready was low");
      if (res_valid)
        take_word(c);

      if (drain_done) begin
        if (!started) begin
          started = 1'b1;
          if (c - release_cycle < CLEAR_CYCLES)
            report_error($sformatf("drain_done of the clear came %0d cycles after the reset release", c - release_cycle));
        end
        else if (drains_open == 0 || c == last_swap_cycle)
          report_error("drain_done pulsed with no drain open");
        else begin
          drains_open--;
          last_done_cycle = c;
          if (word_index < DRAIN_WORDS * (swaps - 1))
            report_error($sformatf("drain %0d ended with %0d result words of the earlier drains, not %0d", swaps - 1,
                                   word_index, DRAIN_WORDS * (swaps - 1)));
        end
      end
      else if (!started && c - release_cycle > CLEAR_DEADLINE) begin
        report_error($sformatf("no drain_done %0d cycles after the reset release", c - release_cycle));
        release_cycle = c;
      end
    end
    ready_history = {ready_history[0], res_ready};
  endtask

  task automatic drive_cycle(int k);
    logic [31:0] line;
    logic [79:0] settings;
    logic first_play;
    logic hold_line;
    frame_swap = 1'b0;
    ph_valid = 1'b0;

    // Photons count from the cycle in which drain_done pulses for the clear, frame_swap from the next.
    first_play = busy_in_reset && rst_n && !started && drain_done;

    hold_line = 1'b0;
    if (rst_n && !reset_pending && reset_index < reset_count && reset_line(reset_index) == play_index) begin
      if (reset_wait < reset_wait_cycles(reset_index)) begin
        reset_wait++;
        hold_line = 1'b1;
      end
      else begin
        automatic int index = reset_index;
        if (started && play_index < photon_count && photon_lines[play_index][31] && drains_open != 0)
          report_error($sformatf("reset %0d is due with a frame_swap line that must wait", index));
        reset_wait = 0;
        reset_pending = 1'b1;
        reset_index++;
        fork
          apply_reset(index);
        join_none
      end
    end

    if (!hold_line && (started || first_play) && play_index < photon_count) begin
      line = photon_lines[play_index];
      if (line[31] && (drains_open != 0 || !started))
        swap_wait_cycles++;
      else begin
        frame_swap = line[31];
        ph_valid = line[11];
        ph_pixel = line[10:8];
        ph_bin = line[7:0];
        play_index++;
      end
      if (frame_swap) begin
        settings = config_lines[config_index];
        cfg_exclusion = settings[75:72];
        cfg_code = settings[71:64];
        cfg_own_shift = settings[58:56];
        cfg_shots = settings[55:40];
        cfg_peak_threshold = settings[38:20];
        cfg_foreign_threshold = settings[18:0];
        config_index++;
        drains_open++;
        swaps++;
        last_swap_cycle = k;
      end
    end
    else if (busy_in_reset && (!rst_n || (!started && !first_play))) begin
      // Photons while rst_n is low and during the clear are dropped.
      random_state = next_random(random_state);
      ph_valid = 1'b1;
      ph_pixel = random_state[10:8];
      ph_bin = random_state[7:0];
    end
    random_state = next_random(random_state);
    res_ready = !toggle_ready || random_state[7];
  endtask

  // MAIN
  initial begin : main
    real edge_ns;
    errors = 0;
    cycle = 0;
    judging = 1'b0;
    release_cycle = 0;
    started = 1'b0;
    reset_index = 0;
    reset_wait = 0;
    reset_pending = 1'b0;
    resets_applied = 0;
    words_cut = 0;
    play_index = 0;
    config_index = 0;
    drains_open = 0;
    swaps = 0;
    last_swap_cycle = -1;
    last_done_cycle = 0;
    word_index = 0;
    last_word_cycle = 0;
    swap_wait_cycles = 0;
    ready_history = 2'b11;

    core_clk = 1'b0;
    rst_n = 1'b0;
    ph_valid = 1'b0;
    ph_pixel = 3'd0;
    ph_bin = 8'd0;
    frame_swap = 1'b0;
    cfg_code = 8'd0;
    cfg_own_shift = 3'd0;
    cfg_shots = 16'd0;
    cfg_peak_threshold = 19'd0;
    cfg_foreign_threshold = 19'd0;
    cfg_exclusion = 4'd0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 2'b00;

    period_ns = 8.51;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core_clk period %0.3f ns", period_ns);
    sample_offset_ns = period_ns / 8.0;
    load_case();

    // Release rst_n at the first falling edge from 200 ns on, and count from the next rising edge.
    release_ns = $ceil(RESET_NS / period_ns) * period_ns;
    release_armed = 1'b1;
    for (int k = 0; ; k++) begin
      edge_ns = (k + 0.5) * period_ns;
      if (k > 0) begin
        wait_until(edge_ns - sample_offset_ns);
        cycle = k - 1;
        sample_cycle(k - 1);
        if ($realtime >= end_time_ns)
          finish_run(1'b1);
        if (started && play_index == photon_count && resets_applied == reset_count && drains_open == 0
            && word_index >= word_count && k - 1 >= last_done_cycle + TAIL_CYCLES
            && k - 1 >= last_word_cycle + TAIL_CYCLES)
          finish_run(1'b0);
      end
      wait_until(edge_ns);
      core_clk = 1'b1;
      wait_until(edge_ns + sample_offset_ns);
      drive_cycle(k);
      wait_until((k + 1) * period_ns);
      core_clk = 1'b0;
      if (release_armed && $realtime >= release_ns - 0.001) begin
        rst_n = 1'b1;
        release_armed = 1'b0;
        release_cycle = k + 1;
      end
    end
  end

  // RESULT PORT RULE
  property ready_before_valid;
    @(posedge core_clk) disable iff (!rst_n || !judging)
      res_valid |-> $past(res_ready, 2);
  endproperty

  ready_before_valid_check: assert property (ready_before_valid)
    else report_error("res_valid rose without res_ready high two cycles before");

endmodule
