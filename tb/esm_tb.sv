`timescale 1ns / 1ps

// Self-checking testbench of the sampler against the reference model
module esm_tb;
  import esm_model_pkg::*;

  localparam real CFG_PERIOD_NS = 20.0;
  localparam int ACK_LIMIT_CYCLES = 30;
  localparam int ERROR_LIMIT = 20;
  localparam int TONES = 12;

  real period_ns;
  string test_name;
  bit verbose;
  int seed;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic [63:0] adc_data;
  logic adc_valid;
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire [47:0] adc_trim;
  wire [63:0] cs_data;
  wire cs_valid;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0] scan_out;

  esm_sampler dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_trim(adc_trim),
    .cs_data(cs_data),
    .cs_valid(cs_valid),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  esm_model model;
  int bench_errors;

  task automatic fail(string text);
    bench_errors++;
    $display("CHECK FAILED cycle %0d: %s", model == null ? 0 : model.cycle, text);
  endtask

  function automatic int total_errors();
    return bench_errors + (model == null ? 0 : model.errors);
  endfunction

  task automatic finish_run();
    $display("model: %0d outcomes of the window controller left", model.candidates_left());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("%0d mismatches", total_errors());
      $display("BENCH FAIL (%0d errors)", total_errors());
    end
    $finish;
  endtask

  // Clocks, with cfg_clk started at a phase that never lines up with clk

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 0;
    #3.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Model, stepped on every clk edge

  always @(posedge clk) if (model != null) model.step(rst_n, adc_data, adc_valid);

  always @(negedge rst_n) if (model != null) model.assert_reset();

  // Sample stream: queued windows first, then the converter model, else idle

  logic [64:0] stream_queue[$];
  int generator_cycles;
  bit idle_data_zero;

  real tone_frequency[TONES];
  real tone_phase[TONES];
  real tone_amplitude[TONES];
  real converter_offset[LANES];
  real converter_gain[LANES];
  real converter_skew[LANES];
  real trim_step;
  longint converter_window;

  function automatic real uniform();
    return (real'($urandom % 1000000) + 0.5) / 1000000.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
  endfunction

  function automatic logic [63:0] random_window();
    return {$urandom, $urandom};
  endfunction

  function automatic void present(logic [63:0] data, bit valid);
    stream_queue.push_back({valid, data});
  endfunction

  function automatic void present_gap(int length);
    repeat (length) present(random_window(), 0);
  endfunction

  // A band-limited source seen by eight converters with their own errors.
  // A larger trim makes a converter sample later.
  function automatic void setup_source(real rms, real lowest, real highest);
    for (int tone = 0; tone < TONES; tone++) begin
      tone_frequency[tone] = lowest + (highest - lowest) * uniform();
      tone_phase[tone] = 6.283185307179586 * uniform();
      tone_amplitude[tone] = rms * $sqrt(2.0 / TONES);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      converter_offset[lane] = 0.0;
      converter_gain[lane] = 1.0;
      converter_skew[lane] = 0.0;
    end
    trim_step = 0.025;
    converter_window = 0;
  endfunction

  function automatic logic [63:0] converter_output();
    logic [63:0] window;
    for (int lane = 0; lane < LANES; lane++) begin
      real when;
      real level;
      longint code;
      when = 8.0 * real'(converter_window) + real'(lane) + converter_skew[lane]
             + (real'(adc_trim[6*lane +: 6]) - 32.0) * trim_step;
      level = 0.0;
      for (int tone = 0; tone < TONES; tone++)
        level += tone_amplitude[tone] * $sin(6.283185307179586 * tone_frequency[tone] * when + tone_phase[tone]);
      level = converter_gain[lane] * level + converter_offset[lane] + uniform() - 0.5;
      code = longint'($floor(level + 0.5));
      window[8*lane +: 8] = 8'(saturate8(code));
    end
    converter_window++;
    return window;
  endfunction

  // Checks of the clk-domain outputs, latency and rate

  bit checking;
  bit presented_valid[longint];
  longint running_since;
  longint first_presented;
  longint first_output;
  longint last_output;
  longint output_windows;
  real first_output_ns;
  real last_output_ns;

  // The power-up reset is judged only from its minimum length on
  always @(negedge rst_n) if ($realtime > 0) checking <= 1;

  always @(negedge clk) begin
    if (model != null) begin
      longint now;
      logic [64:0] entry;
      now = model.cycle;
      if (!model.running()) running_since = now + 1;

      if (checking) begin
        model.check_outputs(cs_data, cs_valid, adc_trim);
        if (now - 6 >= running_since) begin
          bit expected;
          expected = presented_valid.exists(now - 5) ? presented_valid[now - 5] : 1'b0;
          if (cs_valid !== expected) fail($sformatf("cs_valid %b, but the window presented five cycles earlier had valid %b", cs_valid, expected));
        end
        if (cs_valid === 1'b1) begin
          if (first_output < 0) begin
            first_output = now;
            first_output_ns = $realtime;
          end
          last_output = now;
          last_output_ns = $realtime;
          output_windows++;
        end
      end

      if (stream_queue.size() != 0) entry = stream_queue.pop_front();
      else if (generator_cycles > 0) begin
        entry = {1'b1, converter_output()};
        generator_cycles--;
      end
      else entry = {1'b0, idle_data_zero ? 64'd0 : random_window()};
      adc_data <= entry[63:0];
      adc_valid <= entry[64];
      if (presented_valid.exists(now - 64)) presented_valid.delete(now - 64);
      presented_valid[now] = entry[64];
      if (entry[64] && first_presented < 0 && model.running()) first_presented = now;

      if (total_errors() > ERROR_LIMIT) begin
        $display("too many errors");
        finish_run();
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_stream();
    while (stream_queue.size() != 0 || generator_cycles > 0) @(negedge clk);
    cycles(8);
  endtask

  // Register port host and the checks of cfg_ack and cfg_rdata

  bit cfg_checking;
  bit cfg_reset_seen;
  bit host_read;
  bit ack_previous;
  bit ack_given;
  logic [31:0] rdata_held;
  int compute_reset_age;
  int compute_reset_length;
  int ack_high_after_request;
  int longest_access;

  always @(negedge cfg_rst_n) begin
    if ($realtime > 0) cfg_checking <= 1;
    cfg_reset_seen <= 1;
  end

  // Sampled just after the rising edge, when cfg_ack has its new value and
  // cfg_req still holds the level that the edge took
  always @(posedge cfg_clk) begin
    #1;
    if (!rst_n) begin
      compute_reset_age = 0;
      compute_reset_length++;
    end
    else begin
      compute_reset_age++;
      compute_reset_length = 0;
    end
    if (cfg_checking) begin
      if (!cfg_rst_n && cfg_ack !== 1'b0) fail("cfg_ack is high while cfg_rst_n is low");
      if (cfg_ack === 1'b1 && !ack_previous) begin
        if (cfg_req !== 1'b1) fail("cfg_ack rose without a request");
        if (ack_given) fail("cfg_ack rose twice for one request");
        if (compute_reset_length > 5) fail("cfg_ack rose while the compute domain was in reset");
        ack_given = 1;
        rdata_held = cfg_rdata;
      end
      else if (cfg_ack === 1'b1 && host_read && cfg_rdata !== rdata_held) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
      if (cfg_ack === 1'b0 && ack_previous && cfg_req === 1'b1 && compute_reset_age > 8)
        fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack === 1'b1 && cfg_req === 1'b0) begin
        ack_high_after_request++;
        if (ack_high_after_request == 16) fail("cfg_ack stayed high after cfg_req fell");
      end
      else ack_high_after_request = 0;
      if (cfg_ack !== 1'b1 && cfg_ack !== 1'b0) fail("cfg_ack is unknown");
    end
    ack_previous = cfg_ack === 1'b1;
  end

  // One transfer; returns 0 if cfg_rst_n ended it, so the caller asks again
  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit completed);
    int waited;
    completed = 0;
    rdata = 0;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b0 || !cfg_rst_n) @(negedge cfg_clk);
    cfg_write <= write;
    cfg_addr <= 16'(address);
    cfg_wdata <= write ? data : $urandom;
    cfg_req <= 1;
    cfg_reset_seen = 0;
    ack_given = 0;
    host_read = !write;
    model.request(write, address, data);
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_reset_seen || !cfg_rst_n) begin
        cfg_req <= 0;
        model.abandon();
        return;
      end
      if (cfg_ack === 1'b1) break;
      if (rst_n && model.running()) waited++;
      if (waited > ACK_LIMIT_CYCLES) begin
        fail($sformatf("no cfg_ack for the access to %04h", address));
        cfg_req <= 0;
        model.abandon();
        finish_run();
      end
    end
    if (waited > longest_access) longest_access = waited;
    rdata = cfg_rdata;
    if (verbose) $display("%0t cycle %0d: %s %04h %08h -> %08h", $realtime, model.cycle, write ? "write" : "read ", address, data, rdata);
    model.acknowledge(rdata, rst_n);
    cfg_req <= 0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack === 1'b1 && waited < 20);
    host_read = 0;
    completed = 1;
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    bit completed;
    do access(0, address, 0, data, completed); while (!completed);
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    bit completed;
    logic [31:0] ignored;
    do access(1, address, data, ignored, completed); while (!completed);
  endtask

  task automatic read(input int address);
    logic [31:0] ignored;
    read_register(address, ignored);
  endtask

  // Firmware steps

  task automatic poll_status(int bit_index, bit level, int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(ADDRESS_STATUS, status);
      if (status[bit_index] == level) break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS bit %0d did not become %0d", bit_index, level));
        finish_run();
      end
    end
  endtask

  task automatic wait_controller_idle();
    poll_status(1, 0, 200);
    cycles(16);
  endtask

  task automatic start_window(logic [31:0] length, bit continuous_mode);
    write_register(ADDRESS_WINDOW_LENGTH, length);
    write_register(ADDRESS_CONTROL, {31'd0, continuous_mode});
    write_register(ADDRESS_COMMAND, 32'd1);
    poll_status(2, 1, 200);
    cycles(48);
  endtask

  task automatic wait_ready();
    poll_status(0, 1, 2000);
  endtask

  task automatic read_results(int pause);
    read(ADDRESS_STATUS);
    for (int lane = 0; lane < LANES; lane++) begin
      read(ADDRESS_MAX_COUNT + lane);
      read(ADDRESS_MAX_BIN + lane);
      cycles(pause);
    end
    for (int lag = 0; lag < LAGS; lag++) begin
      read(ADDRESS_RESULT + 2 * lag);
      read(ADDRESS_RESULT + 2 * lag + 1);
      cycles(pause);
    end
    read(ADDRESS_WINDOW_COUNT);
    read(ADDRESS_OVERRUN_COUNT);
  endtask

  task automatic read_bins(int lane, logic [7:0] first_bin, int count);
    for (int index = 0; index < count; index++) read(ADDRESS_BIN + 256 * lane + ((first_bin + index) & 255));
  endtask

  task automatic read_snapshot(int buffer, int entry);
    read(ADDRESS_SNAPSHOT + 512 * buffer + 2 * entry);
    read(ADDRESS_SNAPSHOT + 512 * buffer + 2 * entry + 1);
  endtask

  task automatic read_all_registers();
    for (int address = 0; address <= ADDRESS_SNAPSHOT_GAPS1; address++) read(address);
    for (int address = ADDRESS_LMS_CONTROL; address <= ADDRESS_SKEW_THRESHOLD; address++) read(address);
    for (int address = ADDRESS_OFFSET; address < ADDRESS_MAX_BIN + LANES; address++) read(address);
    for (int lag = 0; lag < LAGS; lag++) begin
      read(ADDRESS_RESULT + 2 * lag);
      read(ADDRESS_RESULT + 2 * lag + 1);
    end
  endtask

  task automatic configure_loops(logic [31:0] lms_control, logic [31:0] skew_control, logic [15:0] threshold);
    write_register(ADDRESS_LMS_CONTROL, lms_control);
    write_register(ADDRESS_SKEW_THRESHOLD, {16'd0, threshold});
    write_register(ADDRESS_SKEW_CONTROL, skew_control);
  endtask

  // Both resets are held low from time 0, as at power-up. From the registers run's
  // zero start the reset has no edge, so the gated groups reach their reset state
  // only through clock edges during reset. Outputs are checked from the minimum length on.
  task automatic power_up();
    #(minimum_reset_ns());
    checking = 1;
    cfg_checking = 1;
    cycles(6);
    release_resets(1, 1);
    wait_controller_idle();
  endtask

  // Reset pulses whose releases keep clear of the edges of the clocks that see them

  function automatic bit clear_of_clk(real at_ns);
    real phase;
    phase = at_ns - period_ns / 2.0;
    phase = phase - period_ns * $floor(phase / period_ns);
    return phase > 0.5 && phase < period_ns - 0.5;
  endfunction

  function automatic bit clear_of_cfg_clk(real at_ns);
    real phase;
    phase = at_ns - 3.3;
    phase = phase - CFG_PERIOD_NS * $floor(phase / CFG_PERIOD_NS);
    return phase > 1.0 && phase < CFG_PERIOD_NS - 1.0;
  endfunction

  function automatic real minimum_reset_ns();
    real compute_ns;
    compute_ns = 16.0 * period_ns + 0.1;
    return compute_ns > 4.0 * CFG_PERIOD_NS + 0.1 ? compute_ns : 4.0 * CFG_PERIOD_NS + 0.1;
  endfunction

  task automatic pulse_reset(bit compute, bit configuration, real length_ns);
    @(negedge clk);
    #1;
    if (compute) rst_n = 0;
    if (configuration) cfg_rst_n = 0;
    #(length_ns);
    release_resets(compute, configuration);
  endtask

  task automatic release_resets(bit compute, bit configuration);
    while ((compute && !clear_of_clk($realtime)) || (configuration && !clear_of_cfg_clk($realtime))) #0.25;
    if (compute) rst_n = 1;
    if (configuration) cfg_rst_n = 1;
  endtask

  task automatic write_random_registers();
    write_register(ADDRESS_CONTROL, $urandom);
    write_register(ADDRESS_WINDOW_LENGTH, $urandom);
    write_register(ADDRESS_LMS_CONTROL, $urandom);
    write_register(ADDRESS_SKEW_CONTROL, $urandom & 32'hFFFF_FFF0);
    write_register(ADDRESS_SKEW_THRESHOLD, $urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(ADDRESS_OFFSET + lane, $urandom);
      write_register(ADDRESS_GAIN + lane, $urandom);
      write_register(ADDRESS_TRIM + lane, $urandom);
    end
  endtask

  task automatic restore_front_end();
    write_register(ADDRESS_LMS_CONTROL, 0);
    write_register(ADDRESS_SKEW_CONTROL, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(ADDRESS_OFFSET + lane, 0);
      write_register(ADDRESS_GAIN + lane, 32'h800);
    end
  endtask

  // Windows in which every lane shows `value` first, then random samples
  task automatic present_one_bin(logic [7:0] value, int repeats, int total);
    for (int index = 0; index < total; index++)
      present(index < repeats ? {8{value}} : random_window(), 1);
  endtask

  // Sustained workload for throughput, latency and power

  task automatic run_workload();
    real rate;
    power_up();
    for (int lane = 1; lane < LANES; lane++) begin
      converter_offset[lane] = 3.0 * gaussian();
      converter_gain[lane] = 1.0 + 0.04 * gaussian();
      converter_skew[lane] = 0.08 * gaussian();
    end
    configure_loops(32'h0066_0003, 32'h0000_0061, 16'd10);
    start_window(2048, 1);
    generator_cycles = 11000;
    $display("FIGURE workload_start_ns %.1f", $realtime);
    repeat (4) begin
      wait_ready();
      read_results(0);
      write_register(ADDRESS_STATUS, 1);
    end
    wait_stream();
    $display("FIGURE workload_end_ns %.1f", $realtime);
    cycles(20);
    rate = 8.0 * real'(output_windows) / (real'(last_output - first_output + 1) * period_ns) * 1000.0;
    $display("FIGURE sample_rate_msps %.2f", rate);
    $display("FIGURE latency_cycles %0d", first_output - first_presented);
    if (first_output - first_presented != 5) fail("latency is not five cycles");
    if (output_windows != 11000) fail($sformatf("%0d corrected windows for 11000 presented", output_windows));
  endtask

  // Idle: no valid samples, register port busy

  task automatic run_idle();
    idle_data_zero = 1;
    power_up();
    cycles(20);
    $display("FIGURE idle_start_ns %.1f", $realtime);
    for (int round = 0; round < 12; round++) begin
      read(ADDRESS_STATUS);
      read(ADDRESS_ID);
      write_register(ADDRESS_SKEW_THRESHOLD, $urandom);
      read(ADDRESS_SKEW_THRESHOLD);
      write_register(ADDRESS_OFFSET + round % LANES, $urandom);
      read(ADDRESS_OFFSET + round % LANES);
      read(ADDRESS_BIN + 256 * (round % LANES) + $urandom_range(255));
      read(ADDRESS_WINDOW_COUNT);
      write_register(ADDRESS_TRIM + round % LANES, 32);
      read(ADDRESS_MAX_COUNT + round % LANES);
    end
    $display("FIGURE idle_end_ns %.1f", $realtime);
  endtask

  // Valid patterns around every drain count, then reads while idle

  task automatic run_gaps();
    int valid_count;
    int gap;
    logic [63:0] last_window;
    int bursts[13] = '{2, 3, 4, 5, 7, 8, 9, 15, 16, 17, 31, 32, 33};
    power_up();

    // Single valid cycles, then bursts, with gaps of 1 to 36 cycles
    valid_count = 36 + 15;
    foreach (bursts[index]) valid_count += bursts[index];
    start_window(valid_count, 0);
    for (int length = 1; length <= 36; length++) begin
      present(random_window(), 1);
      present_gap(length);
    end
    foreach (bursts[index]) begin
      repeat (bursts[index]) present(random_window(), 1);
      present_gap((index * 7) % 36 + 1);
    end
    for (int index = 0; index < 15; index++) begin
      last_window = random_window();
      present(last_window, 1);
      if (index < 14) present_gap(index < 7 ? 1 : 33 + index % 4);
    end
    wait_stream();
    cycles(100);
    wait_ready();
    read_results(0);
    for (int lane = 0; lane < LANES; lane++) read_bins(lane, last_window[8*lane +: 8] ^ 8'h80, 2);
    write_register(ADDRESS_STATUS, 1);

    // A capture and a window that both end on the last valid cycle before idle
    write_register(ADDRESS_COMMAND, 4);
    start_window(256, 0);
    valid_count = 0;
    gap = 1;
    while (valid_count < 256) begin
      int burst;
      burst = $urandom_range(12, 1);
      if (burst > 256 - valid_count) burst = 256 - valid_count;
      for (int index = 0; index < burst; index++) begin
        last_window = random_window();
        present(last_window, 1);
      end
      valid_count += burst;
      if (valid_count < 256) present_gap(gap);
      gap = gap % 36 + 1;
    end
    wait_stream();
    read(ADDRESS_STATUS);
    cycles(100);
    wait_ready();
    read_results(0);
    for (int lane = 0; lane < LANES; lane++) read_bins(lane, last_window[8*lane +: 8] ^ 8'h80, 2);
    read(ADDRESS_SNAPSHOT_GAPS0);
    foreach (bursts[index]) read_snapshot(0, bursts[index] * 7);
    read_snapshot(0, 0);
    read_snapshot(0, 255);
  endtask

  // Read-modify-write forwarding at every distance, and maxima with ties

  task automatic run_forwarding();
    logic [7:0] repeated[LANES];
    logic [7:0] alphabet[3];
    int valid_count;
    logic [7:0] ties[LANES][12];
    power_up();

    for (int lane = 0; lane < LANES; lane++) repeated[lane] = 8'($urandom);
    alphabet = '{8'h05, 8'h06, 8'hF0};
    valid_count = 360;
    start_window(valid_count, 0);
    for (int index = 0; index < valid_count; index++) begin
      logic [63:0] window;
      for (int lane = 0; lane < 4; lane++) begin
        logic [7:0] other;
        other = 8'($urandom);
        if (other == repeated[lane]) other ^= 8'h40;
        window[8*lane +: 8] = index % (lane + 1) == 0 ? repeated[lane] : other;
      end
      for (int lane = 4; lane < LANES; lane++) window[8*lane +: 8] = alphabet[$urandom_range(2)];

      // Zero samples share bin 0x80 with the invalid windows, which must never forward a count.
      // Each group of three valid windows ends with zeros, and a gap of one to three cycles
      // covers the cycle three before them.
      if (index >= 330) begin
        int place;
        int gap_length;
        place = (index - 330) % 3;
        gap_length = (index - 330) / 3 % 3 + 1;
        for (int lane = 0; lane < LANES; lane++)
          if (place == 2) window[8*lane +: 8] = 8'h00;
          else if (window[8*lane +: 8] == 8'h00) window[8*lane +: 8] = 8'h01;
        if (place == gap_length - 1) present_gap(gap_length);
      end

      present(window, 1);
      if (index >= 120 && index < 240 && $urandom_range(2) == 0) present_gap($urandom_range(4, 1));
      if (index >= 240 && index < 330 && index % 5 == 0) present_gap(1);
    end
    wait_stream();
    cycles(60);
    wait_ready();
    read_results(0);
    for (int lane = 0; lane < 4; lane++) read_bins(lane, (repeated[lane] ^ 8'h80) - 1, 3);
    for (int lane = 4; lane < LANES; lane++) begin
      foreach (alphabet[index]) read(ADDRESS_BIN + 256 * lane + (alphabet[index] ^ 8'h80));
    end
    for (int lane = 0; lane < LANES; lane++) read(ADDRESS_BIN + 256 * lane + 8'h80);
    write_register(ADDRESS_STATUS, 1);

    // Ties: the lowest bin holding the largest count wins
    ties[0] = '{8'd72, 8'd72, 8'd72, 8'd72, 8'd72, -8'sd50, -8'sd50, -8'sd50, -8'sd50, -8'sd50, 8'd3, 8'd4};
    ties[1] = '{8'h80, 8'h80, 8'h80, 8'h7F, 8'h7F, 8'h7F, 8'd0, 8'd1, 8'd2, 8'd5, 8'd6, 8'd7};
    ties[2] = '{8'd40, 8'd11, 8'd90, -8'sd3, 8'd7, -8'sd100, 8'd55, 8'd1, 8'd0, -8'sd1, 8'd120, -8'sd60};
    ties[3] = '{8'h7F, 8'd1, 8'h7F, 8'd2, 8'h7F, 8'd3, 8'h7F, 8'd4, 8'd5, 8'd6, 8'd8, 8'd9};
    ties[4] = '{8'd5, -8'sd5, 8'd5, -8'sd5, 8'd5, -8'sd5, 8'd5, -8'sd5, 8'd5, -8'sd5, 8'd5, -8'sd5};
    ties[5] = '{-8'sd1, -8'sd1, -8'sd1, -8'sd1, -8'sd1, -8'sd1, -8'sd1, -8'sd1, -8'sd1, -8'sd1, -8'sd1, -8'sd1};
    ties[6] = '{8'd9, 8'd9, 8'd8, 8'd8, 8'd7, 8'd7, 8'd6, 8'd6, -8'sd6, -8'sd6, 8'd4, 8'd4};
    ties[7] = '{8'd0, 8'd1, -8'sd1, 8'd0, 8'd1, -8'sd1, 8'd0, 8'd1, -8'sd1, 8'd0, 8'd1, -8'sd1};
    start_window(12, 0);
    for (int index = 0; index < 12; index++) begin
      logic [63:0] window;
      for (int lane = 0; lane < LANES; lane++) window[8*lane +: 8] = ties[lane][index];
      present(window, 1);
      if (index % 4 == 1) present_gap(1);
    end
    wait_stream();
    cycles(60);
    wait_ready();
    read_results(0);
    read_bins(0, 8'd72 ^ 8'h80, 1);
    read_bins(1, 8'h00, 1);
    read_bins(1, 8'hFF, 1);

    // A single window that ends before its results are taken is an overrun, then idle
    start_window(20, 0);
    present_one_bin(8'h33, 20, 20);
    wait_stream();
    cycles(20);
    read(ADDRESS_STATUS);
    read(ADDRESS_OVERRUN_COUNT);
    read(ADDRESS_WINDOW_COUNT);
    read_results(0);
    for (int lane = 0; lane < LANES; lane++) read_bins(lane, 8'h33 ^ 8'h80, 1);
  endtask

  // Each reset alone in mid-traffic and mid-scan, with an access right after it

  task automatic run_resets_traffic();
    power_up();
    for (int lane = 1; lane < LANES; lane++) begin
      converter_offset[lane] = 2.0 * gaussian();
      converter_gain[lane] = 1.0 + 0.05 * gaussian();
    end

    // rst_n while samples stream and a window counts
    configure_loops(32'h0066_0003, 32'h0000_0051, 16'd6);
    start_window(3000, 1);
    generator_cycles = 1000000;
    cycles(700);
    pulse_reset(1, 0, 30.0 * period_ns);
    read(ADDRESS_STATUS);
    read(ADDRESS_TRIM + 3);
    read(ADDRESS_LMS_CONTROL);
    write_register(ADDRESS_TRIM + 3, 20);
    read(ADDRESS_TRIM + 3);
    cycles(200);
    generator_cycles = 0;
    wait_stream();
    wait_controller_idle();

    // The first window after the reset counts from cleared bins
    start_window(64, 0);
    present_one_bin(8'h55, 8, 64);
    wait_stream();
    cycles(60);
    wait_ready();
    read_results(0);
    for (int lane = 0; lane < LANES; lane++) read_bins(lane, 8'h55 ^ 8'h80, 1);
    write_register(ADDRESS_STATUS, 1);

    // rst_n in the middle of a scan
    start_window(100, 0);
    repeat (100) present(random_window(), 1);
    wait_stream();
    cycles(60);
    pulse_reset(1, 0, 25.0 * period_ns);
    read(ADDRESS_STATUS);
    read(ADDRESS_MAX_COUNT);
    read(ADDRESS_WINDOW_COUNT);
    read(ADDRESS_RESULT);
    read(ADDRESS_RESULT + 1);
    wait_controller_idle();
    for (int lane = 0; lane < LANES; lane++) read_bins(lane, 8'($urandom), 2);

    // cfg_rst_n while samples stream, a window counts and a capture records
    configure_loops(32'h0066_0003, 32'h0000_0051, 16'd6);
    write_register(ADDRESS_COMMAND, 4);
    start_window(1200, 1);
    generator_cycles = 1000000;
    cycles(150);
    fork
      read(ADDRESS_STATUS);
      begin
        wait (cfg_req === 1'b1);
        cycles(3);
        pulse_reset(0, 1, 10.0 * CFG_PERIOD_NS);
      end
    join
    read(ADDRESS_ID);
    wait_ready();
    read_results(0);
    write_register(ADDRESS_STATUS, 1);
    read(ADDRESS_STATUS);
    read_snapshot(0, 17);
    read_snapshot(0, 255);
    generator_cycles = 0;
    wait_stream();
  endtask

  // Both resets at their minimum length, alone and together, from a random start

  task automatic run_resets_minimum();
    cycles(20);
    pulse_reset(1, 1, minimum_reset_ns());
    read(ADDRESS_ID);
    read_all_registers();
    wait_controller_idle();
    for (int lane = 0; lane < LANES; lane++) read_bins(lane, 8'($urandom), 3);
    for (int buffer = 0; buffer < 2; buffer++) read(ADDRESS_SNAPSHOT + 512 * buffer + 2 * $urandom_range(255) + 1);

    // rst_n alone over random register contents
    write_random_registers();
    read_all_registers();
    pulse_reset(1, 0, minimum_reset_ns());
    write_register(ADDRESS_SKEW_THRESHOLD, 32'h1234);
    read_all_registers();

    // cfg_rst_n alone leaves the compute domain as it was
    write_random_registers();
    pulse_reset(0, 1, minimum_reset_ns());
    read(ADDRESS_WINDOW_LENGTH);
    read_all_registers();

    // Both together, then overlapping with the releases in the other order
    pulse_reset(1, 1, minimum_reset_ns());
    read(ADDRESS_STATUS);
    read_all_registers();
    write_random_registers();
    fork
      pulse_reset(1, 0, minimum_reset_ns() + 60.0);
      begin
        #15;
        pulse_reset(0, 1, minimum_reset_ns());
      end
    join
    read(ADDRESS_TRIM + 1);
    read_all_registers();

    // A window from one bin after all of that
    wait_controller_idle();
    start_window(40, 0);
    present_one_bin(8'h80, 10, 40);
    wait_stream();
    cycles(60);
    wait_ready();
    read_results(0);
    for (int lane = 0; lane < LANES; lane++) read_bins(lane, 8'h00, 2);
  endtask

  // Each reset started at every clk cycle of a read and of a write

  task automatic run_resets_sweep();
    logic [31:0] old_value;
    logic [31:0] new_value;
    power_up();
    for (int offset = 0; offset < 28; offset++) begin
      old_value = $urandom_range(16'hFFFE, 1);
      new_value = ~old_value & 32'hFFFF;
      write_register(ADDRESS_SKEW_THRESHOLD, old_value);
      fork
        write_register(ADDRESS_SKEW_THRESHOLD, new_value);
        begin
          wait (cfg_req === 1'b1);
          cycles(offset);
          pulse_reset(1, 0, minimum_reset_ns());
        end
      join
      read(ADDRESS_SKEW_THRESHOLD);

      write_register(ADDRESS_WINDOW_LENGTH, $urandom);
      fork
        read(ADDRESS_WINDOW_LENGTH);
        begin
          wait (cfg_req === 1'b1);
          cycles(offset);
          pulse_reset(1, 0, minimum_reset_ns());
        end
      join
      read(ADDRESS_WINDOW_LENGTH);
    end

    for (int offset = 0; offset < 28; offset++) begin
      bit completed;
      logic [31:0] ignored;
      old_value = $urandom_range(16'hFFFE, 1);
      new_value = ~old_value & 32'hFFFF;
      write_register(ADDRESS_SKEW_THRESHOLD, old_value);
      fork
        access(1, ADDRESS_SKEW_THRESHOLD, new_value, ignored, completed);
        begin
          wait (cfg_req === 1'b1);
          cycles(offset);
          pulse_reset(0, 1, minimum_reset_ns());
        end
      join
      read(ADDRESS_SKEW_THRESHOLD);

      write_register(ADDRESS_WINDOW_LENGTH, $urandom);
      fork
        access(0, ADDRESS_WINDOW_LENGTH, 0, ignored, completed);
        begin
          wait (cfg_req === 1'b1);
          cycles(offset);
          pulse_reset(0, 1, minimum_reset_ns());
        end
      join
      read(ADDRESS_WINDOW_LENGTH);
    end
  endtask

  // Four windows back to back after a quiet stream, the first of which must end
  // the window. Bins are read for every presented sample, so a window that ends
  // one window late shows a second count.
  task automatic present_ending_windows();
    logic [63:0] presented[4];
    foreach (presented[index]) begin
      presented[index] = random_window();
      present(presented[index], 1);
    end
    wait_stream();
    cycles(60);
    wait_ready();
    read_results(0);
    foreach (presented[index])
      for (int lane = 0; lane < LANES; lane++) read(ADDRESS_BIN + 256 * lane + (presented[index][8*lane +: 8] ^ 8'h80));
    write_register(ADDRESS_STATUS, 1);
  endtask

  // The wait outlasts a scan and a clear, so the abort meets a count that is waiting
  task automatic stop_continuous();
    generator_cycles = 0;
    wait_stream();
    cycles(600);
    write_register(ADDRESS_COMMAND, 2);
    write_register(ADDRESS_STATUS, 1);
    wait_controller_idle();
  endtask

  // Short continuous windows read slowly, then windows of length 1 and 0

  task automatic run_overrun();
    power_up();
    start_window(150, 1);
    generator_cycles = 15000;
    repeat (4) begin
      wait_ready();
      read_results(60);
      cycles($urandom_range(400));
      write_register(ADDRESS_STATUS, 1);
    end
    for (int round = 0; round < 12; round++) begin
      read(ADDRESS_STATUS);
      cycles($urandom_range(300));
      write_register(ADDRESS_STATUS, 1);
      read(ADDRESS_WINDOW_COUNT);
      read(ADDRESS_OVERRUN_COUNT);
    end
    generator_cycles = 0;
    wait_stream();
    read(ADDRESS_OVERRUN_COUNT);
    read(ADDRESS_WINDOW_COUNT);
    stop_continuous();

    // One-shot, with 0 acting as 1
    start_window(1, 0);
    present_ending_windows();
    start_window(0, 0);
    present_ending_windows();
    read(ADDRESS_WINDOW_LENGTH);

    // A length written below the count already reached ends the window at the next valid window
    start_window(100, 0);
    repeat (5) present(random_window(), 1);
    wait_stream();
    write_register(ADDRESS_WINDOW_LENGTH, 0);
    read(ADDRESS_STATUS);
    present_ending_windows();

    // Continuous, read as they come
    start_window(1, 1);
    generator_cycles = 1000000;
    repeat (3) begin
      wait_ready();
      read_results(0);
      write_register(ADDRESS_STATUS, 1);
    end
    stop_continuous();

    // Continuous with results_ready left set, so every window after the first is an overrun
    start_window(0, 1);
    generator_cycles = 1500;
    wait_stream();
    read_results(0);
    stop_continuous();
    read(ADDRESS_OVERRUN_COUNT);
    read(ADDRESS_WINDOW_COUNT);
  endtask

  // Ping-pong captures with gaps

  task automatic present_capture(int leading_gap, int maximum_gap);
    int valid_count;
    present_gap(leading_gap);
    valid_count = 0;
    while (valid_count < 300) begin
      int burst;
      burst = $urandom_range(20, 1);
      repeat (burst) present(random_window(), 1);
      valid_count += burst;
      present_gap($urandom_range(maximum_gap, 1));
    end
  endtask

  task automatic run_snapshot();
    power_up();

    write_register(ADDRESS_COMMAND, 4);
    present_capture(5, 5);
    cycles(40);
    read(ADDRESS_STATUS);
    read_snapshot(0, 3);
    wait_stream();
    read(ADDRESS_STATUS);
    read(ADDRESS_SNAPSHOT_GAPS0);
    for (int entry = 0; entry < 256; entry += 51) read_snapshot(0, entry);
    read_snapshot(0, 255);

    write_register(ADDRESS_COMMAND, 4);
    present_capture(3, 9);
    cycles(30);
    write_register(ADDRESS_COMMAND, 4);
    read(ADDRESS_STATUS);
    read_snapshot(1, 7);
    read(ADDRESS_SNAPSHOT + 10);
    read(ADDRESS_RESULT + 6);
    read(ADDRESS_SNAPSHOT + 11);
    read(ADDRESS_RESULT + 7);
    read_snapshot(0, 200);
    wait_stream();
    read(ADDRESS_STATUS);
    read(ADDRESS_SNAPSHOT_GAPS1);
    read(ADDRESS_SNAPSHOT_GAPS0);
    for (int entry = 0; entry < 256; entry += 37) read_snapshot(1, entry);

    write_register(ADDRESS_COMMAND, 4);
    present_capture(1, 2);
    cycles(50);
    read(ADDRESS_STATUS);
    read_snapshot(1, 255);
    read_snapshot(0, 0);
    wait_stream();
    read(ADDRESS_STATUS);
    read(ADDRESS_SNAPSHOT_GAPS0);
    read_snapshot(0, 128);

    // A long gap saturates the count
    write_register(ADDRESS_COMMAND, 4);
    present(random_window(), 1);
    present_gap(65600);
    repeat (255) present(random_window(), 1);
    wait_stream();
    read(ADDRESS_STATUS);
    read(ADDRESS_SNAPSHOT_GAPS1);
    read_snapshot(1, 0);
    read_snapshot(1, 1);

    // Each later capture restarts its own gap count and leaves the other one
    write_register(ADDRESS_COMMAND, 4);
    present(random_window(), 1);
    present_gap(4700);
    present_capture(1, 3);
    wait_stream();
    read(ADDRESS_SNAPSHOT_GAPS1);
    read(ADDRESS_SNAPSHOT_GAPS0);
    write_register(ADDRESS_COMMAND, 4);
    present_capture(1, 2);
    wait_stream();
    read(ADDRESS_SNAPSHOT_GAPS1);
    read(ADDRESS_SNAPSHOT_GAPS0);
    write_register(ADDRESS_COMMAND, 4);
    present_capture(1, 2);
    wait_stream();
    read(ADDRESS_SNAPSHOT_GAPS0);
    read(ADDRESS_SNAPSHOT_GAPS1);
  endtask

  // Closed offset and gain loops with a converter model

  real lane_sum[LANES];
  real lane_magnitude[LANES];
  longint measured_windows;
  bit measuring;

  always @(negedge clk) begin
    if (measuring && cs_valid === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_sum[lane] += real'(lane_sample(cs_data, lane));
        lane_magnitude[lane] += real'(magnitude(lane_sample(cs_data, lane)));
      end
      measured_windows++;
    end
  end

  task automatic check_gains(logic [11:0] expected);
    logic [31:0] value;
    for (int lane = 1; lane < LANES; lane++) begin
      read_register(ADDRESS_GAIN + lane, value);
      if (value[11:0] !== expected) fail($sformatf("lane %0d gain %03h, expected %03h at its clamp", lane, value[11:0], expected));
    end
  endtask

  task automatic run_lms();
    real offsets[LANES] = '{0.0, 5.0, -4.0, 2.5, -6.0, 3.0, -1.5, 4.0};
    real gains[LANES] = '{1.0, 1.03, 0.97, 1.10, 0.98, 0.90, 1.02, 0.99};
    logic [31:0] value;
    power_up();
    setup_source(30.0, 0.002, 0.02);
    converter_offset = offsets;
    converter_gain = gains;
    configure_loops(32'h0077_0003, 0, 0);
    generator_cycles = 16000;
    repeat (6) begin
      cycles(1500);
      read(ADDRESS_OFFSET + 5);
      read(ADDRESS_GAIN + 3);
    end
    wait (generator_cycles < 5000);
    foreach (lane_sum[lane]) begin
      lane_sum[lane] = 0.0;
      lane_magnitude[lane] = 0.0;
    end
    measured_windows = 0;
    measuring = 1;
    wait_stream();
    measuring = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      real offset_error;
      real gain_error;
      real mean_error;
      real magnitude_ratio;
      read_register(ADDRESS_OFFSET + lane, value);
      offset_error = real'(offset_value(value[11:0])) / 16.0 - offsets[lane];
      read_register(ADDRESS_GAIN + lane, value);
      gain_error = real'(value[11:0]) / 2048.0 * gains[lane] - 1.0;
      mean_error = (lane_sum[lane] - lane_sum[0]) / real'(measured_windows);
      magnitude_ratio = lane_magnitude[lane] / lane_magnitude[0];
      $display("lane %0d: offset error %.3f LSB, gain error %.4f, mean difference %.3f LSB, magnitude ratio %.4f",
               lane, offset_error, gain_error, mean_error, magnitude_ratio);
      if (offset_error > 1.0 || offset_error < -1.0) fail($sformatf("lane %0d offset did not converge", lane));
      if (gain_error > 0.02 || gain_error < -0.02) fail($sformatf("lane %0d gain did not converge", lane));
      if (mean_error > 0.5 || mean_error < -0.5) fail($sformatf("lane %0d level differs from lane 0", lane));
      if (magnitude_ratio > 1.02 || magnitude_ratio < 0.98) fail($sformatf("lane %0d amplitude differs from lane 0", lane));
    end

    // Every step size, with half of the lanes frozen in turn
    for (int round = 0; round < 8; round++) begin
      logic [7:0] frozen[8] = '{8'hAA, 8'h55, 8'hCC, 8'h33, 8'hF0, 8'h0F, 8'h96, 8'h69};
      configure_loops({8'd0, 4'((3 * round + 1) % 8), 4'(round), frozen[round], 8'h03}, 0, 0);
      generator_cycles = 500;
      wait_stream();
      for (int lane = 1; lane < LANES; lane++) begin
        read(ADDRESS_OFFSET + lane);
        read(ADDRESS_GAIN + lane);
      end
    end

    // Offsets driven into both clamps, then one step of 1 back from each.
    // Lanes 1 to 7 read 127 against -128 on lane 0, which raises their offsets,
    // and -128 against 127, which lowers them.
    configure_loops(32'h000C_0001, 0, 0);
    for (int lane = 1; lane < LANES; lane++) write_register(ADDRESS_OFFSET + lane, 32'h7F0 + lane);
    repeat (4) present({{7{8'h7F}}, 8'h80}, 1);
    wait_stream();
    for (int lane = 1; lane < LANES; lane++) read(ADDRESS_OFFSET + lane);
    configure_loops(32'h0000_0001, 0, 0);
    present({{7{8'h80}}, 8'h7F}, 1);
    wait_stream();
    for (int lane = 1; lane < LANES; lane++) read(ADDRESS_OFFSET + lane);

    configure_loops(32'h0008_0001, 0, 0);
    for (int lane = 1; lane < LANES; lane++) write_register(ADDRESS_OFFSET + lane, 32'h800);
    repeat (3) present({{7{8'h80}}, 8'h7F}, 1);
    wait_stream();
    for (int lane = 1; lane < LANES; lane++) read(ADDRESS_OFFSET + lane);
    configure_loops(32'h0000_0001, 0, 0);
    present({{7{8'h7F}}, 8'h80}, 1);
    wait_stream();
    for (int lane = 1; lane < LANES; lane++) read(ADDRESS_OFFSET + lane);

    // Gains driven into both clamps, then one step of 1 back from each.
    // Lanes 1 to 7 read 16 against 127 on lane 0, which raises their gains, and
    // 127 against 0, which lowers them. Steps of 2^8 carry out of the integrator's
    // top bit from 0xFFF, and steps of 2^15 borrow past zero from below 0x080.
    write_register(ADDRESS_OFFSET, 32'h000);
    write_register(ADDRESS_GAIN, 32'h800);
    for (int lane = 1; lane < LANES; lane++) write_register(ADDRESS_OFFSET + lane, 32'h000);
    configure_loops(32'h0080_0002, 0, 0);
    for (int lane = 1; lane < LANES; lane++) write_register(ADDRESS_GAIN + lane, 32'hFF8 + lane);
    repeat (8) present({{7{8'h10}}, 8'h7F}, 1);
    wait_stream();
    check_gains(12'hFFF);
    configure_loops(32'h0000_0002, 0, 0);
    present({{7{8'h10}}, 8'h00}, 1);
    wait_stream();
    check_gains(12'hFFF);

    configure_loops(32'h00F0_0002, 0, 0);
    for (int lane = 1; lane < LANES; lane++) write_register(ADDRESS_GAIN + lane, 32'h040 + 32 * lane);
    repeat (4) present({{7{8'h7F}}, 8'h00}, 1);
    wait_stream();
    check_gains(12'h000);
    configure_loops(32'h0000_0002, 0, 0);
    present({{7{8'h7F}}, 8'h7F}, 1);
    wait_stream();
    check_gains(12'h000);
  endtask

  // A period shortened below the count already reached ends at the next valid window

  task automatic shorten_skew_period();
    logic [47:0] trims_before;
    configure_loops(0, 32'h0000_0091, 16'd4);
    generator_cycles = 300;
    wait_stream();
    read(ADDRESS_TRIM + 3);

    // 300 windows counted against a period of 512, then 32
    write_register(ADDRESS_SKEW_CONTROL, 32'h0000_0051);
    trims_before = adc_trim;
    generator_cycles = 1;
    wait_stream();
    if (adc_trim === trims_before) fail("no trim moved at the first window after the period was shortened");
    generator_cycles = 100;
    wait_stream();
    for (int lane = 0; lane < LANES; lane++) read(ADDRESS_TRIM + lane);
  endtask

  // Closed skew loop with a converter that samples later for a larger trim

  task automatic run_skew();
    int lowest[LANES];
    int highest[LANES];
    power_up();
    converter_skew[3] = 0.25;
    converter_skew[5] = -0.25;
    shorten_skew_period();
    configure_loops(0, 32'h0000_0081, 16'd24);
    generator_cycles = 14000;
    wait (generator_cycles < 4000);
    for (int lane = 0; lane < LANES; lane++) begin
      lowest[lane] = 63;
      highest[lane] = 0;
    end
    while (generator_cycles > 0) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        int shown;
        shown = int'(adc_trim[6*lane +: 6]);
        if (shown < lowest[lane]) lowest[lane] = shown;
        if (shown > highest[lane]) highest[lane] = shown;
      end
    end
    wait_stream();
    for (int lane = 0; lane < LANES; lane++) begin
      read(ADDRESS_TRIM + lane);
      $display("lane %0d: trim between %0d and %0d over the last 4000 cycles", lane, lowest[lane], highest[lane]);
      if (highest[lane] - lowest[lane] > 4) fail($sformatf("lane %0d trim did not settle", lane));
    end
    if (highest[3] > 27) fail("the late lane 3 was not pulled earlier");
    if (lowest[5] < 37) fail("the early lane 5 was not pushed later");
  endtask

  // Register map, W1C, busy reads, ignored starts, aborts

  task automatic run_registers();
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    int read_only[9] = '{ADDRESS_ID, ADDRESS_WINDOW_COUNT, ADDRESS_OVERRUN_COUNT, ADDRESS_SNAPSHOT_GAPS0,
                         ADDRESS_SNAPSHOT_GAPS1, ADDRESS_MAX_COUNT + 2, ADDRESS_MAX_BIN + 5, ADDRESS_RESULT + 4, ADDRESS_RESULT + 5};
    int unmapped[8] = '{'h0009, 'h000F, 'h0013, 'h0038, 'h0080, 'h0120, 'h1800, 'h8000};
    power_up();

    // Reset values, read-write fields and read-only registers
    read_all_registers();
    for (int round = 0; round < 4; round++) begin
      for (int address = ADDRESS_CONTROL; address <= ADDRESS_TRIM + LANES; address++) begin
        if (address == ADDRESS_COMMAND || address == ADDRESS_STATUS) continue;
        if (address > ADDRESS_WINDOW_LENGTH && address < ADDRESS_LMS_CONTROL) continue;
        if (address > ADDRESS_SKEW_THRESHOLD && address < ADDRESS_OFFSET) continue;
        if (address == ADDRESS_TRIM + LANES) continue;
        write_register(address, address == ADDRESS_SKEW_CONTROL ? patterns[round] & 32'hFFFF_FFF0 : patterns[round]);
        read(address);
      end
    end
    foreach (read_only[index]) begin
      write_register(read_only[index], $urandom);
      read(read_only[index]);
    end
    foreach (unmapped[index]) begin
      write_register(unmapped[index], $urandom);
      read(unmapped[index]);
    end
    read(ADDRESS_COMMAND);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFE);
    read(ADDRESS_STATUS);

    // Every register written before any is read back
    repeat (2) begin
      write_random_registers();
      read_all_registers();
    end

    // Lane 0's freeze bit, then the same bit in the neighbouring registers
    write_register(ADDRESS_LMS_CONTROL, 32'h0000_0100);
    write_register(ADDRESS_SKEW_CONTROL, 32'h0000_0000);
    write_register(ADDRESS_SKEW_THRESHOLD, 32'h0000_0000);
    read(ADDRESS_LMS_CONTROL);
    write_register(ADDRESS_LMS_CONTROL, 32'h0000_FE00);
    write_register(ADDRESS_SKEW_THRESHOLD, 32'h0000_0100);
    write_register(ADDRESS_WINDOW_LENGTH, 32'h0000_0100);
    read(ADDRESS_LMS_CONTROL);
    restore_front_end();

    // Busy bin reads in clear, count and scan; a start outside idle is ignored
    write_register(ADDRESS_WINDOW_LENGTH, 40);
    write_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_COMMAND, 1);
    read(ADDRESS_BIN + 3);
    read(ADDRESS_STATUS);
    poll_status(2, 1, 200);
    cycles(48);
    repeat (20) present(random_window(), 1);
    wait_stream();
    read(ADDRESS_BIN + 256 + 9);
    write_register(ADDRESS_COMMAND, 1);
    read(ADDRESS_STATUS);
    write_register(ADDRESS_WINDOW_LENGTH, 50);
    read(ADDRESS_WINDOW_LENGTH);
    repeat (30) present(random_window(), 1);
    wait_stream();
    read(ADDRESS_BIN + 512 + 17);
    read(ADDRESS_STATUS);
    wait_ready();
    read_results(0);
    read(ADDRESS_RESULT + 8);
    read(ADDRESS_RESULT + 3);
    read(ADDRESS_RESULT + 32);
    read(ADDRESS_RESULT + 33);
    read(ADDRESS_RESULT + 30);
    read(ADDRESS_RESULT + 31);
    write_register(ADDRESS_STATUS, 1);
    read(ADDRESS_STATUS);

    // Abort while counting keeps the counts
    start_window(100, 0);
    repeat (30) present(random_window(), 1);
    wait_stream();
    write_register(ADDRESS_COMMAND, 2);
    read(ADDRESS_STATUS);
    for (int lane = 0; lane < LANES; lane++) read_bins(lane, 8'($urandom), 4);

    // Abort in a scan: no maxima, no results_ready
    start_window(30, 0);
    repeat (30) present(random_window(), 1);
    wait_stream();
    write_register(ADDRESS_COMMAND, 2);
    read(ADDRESS_STATUS);
    read_results(0);

    // Abort in a clear: the clear finishes, then idle
    write_register(ADDRESS_COMMAND, 1);
    write_register(ADDRESS_COMMAND, 2);
    read(ADDRESS_STATUS);
    wait_controller_idle();
    read(ADDRESS_BIN + 7 * 256 + 100);

    // results_ready cleared at many offsets around the end of a window
    start_window(60, 1);
    for (int offset = 0; offset < 24; offset++) begin
      repeat (60) present(random_window(), 1);
      cycles(44 + offset);
      write_register(ADDRESS_STATUS, 1);
      wait_stream();
      cycles(640);
      read(ADDRESS_OVERRUN_COUNT);
      read(ADDRESS_WINDOW_COUNT);
      read(ADDRESS_STATUS);
    end

    // A result read while the results are written returns the old or the new value
    for (int offset = 0; offset < 16; offset++) begin
      write_register(ADDRESS_STATUS, 1);
      repeat (60) present(random_window(), 1);
      cycles(48 + offset);
      read(ADDRESS_RESULT + 2 * offset);
      read(ADDRESS_RESULT + 2 * offset + 1);
      wait_stream();
      cycles(640);
      read(ADDRESS_RESULT + 2 * offset);
      read(ADDRESS_RESULT + 2 * offset + 1);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    // Every run but resets_minimum powers up in reset
    rst_n = test_name == "resets_minimum";
    cfg_rst_n = test_name == "resets_minimum";
    adc_data = 0;
    adc_valid = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    checking = 0;
    cfg_checking = 0;
    cfg_reset_seen = 0;
    ack_previous = 0;
    ack_given = 0;
    host_read = 0;
    bench_errors = 0;
    generator_cycles = 0;
    idle_data_zero = 0;
    running_since = 0;
    first_presented = -1;
    first_output = -1;
    last_output = -1;
    output_windows = 0;
    compute_reset_age = 0;
    compute_reset_length = 0;
    ack_high_after_request = 0;
    longest_access = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    setup_source(30.0, 0.02, 0.2);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "gaps": run_gaps();
      "forwarding": run_forwarding();
      "resets_traffic": run_resets_traffic();
      "resets_minimum": run_resets_minimum();
      "resets_sweep": run_resets_sweep();
      "overrun": run_overrun();
      "snapshot": run_snapshot();
      "lms": run_lms();
      "skew": run_skew();
      "registers": run_registers();
      default: fail({"unknown test ", test_name});
    endcase
    $display("longest register access: %0d cfg_clk cycles to cfg_ack", longest_access);
    finish_run();
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 1500.0;
    #(limit_us * 1000.0);
    fail("watchdog");
    finish_run();
  end

endmodule
