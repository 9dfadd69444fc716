// Reference model of the sampler as seen at its ports and registers
package esm_model_pkg;

  localparam int LANES = 8;
  localparam int LAGS = 16;
  localparam int TILE_SETTLE_CYCLES = 40;
  localparam logic [31:0] BLOCK_ID = 32'h45534D01;

  // Window controller phases, from the first cycle in the state to the edge that leaves it
  localparam int CLEAR_CYCLES = 259;
  localparam int SCAN_CYCLES = 261;

  // Register addresses
  localparam int ADDRESS_ID = 'h0000;
  localparam int ADDRESS_CONTROL = 'h0001;
  localparam int ADDRESS_COMMAND = 'h0002;
  localparam int ADDRESS_STATUS = 'h0003;
  localparam int ADDRESS_WINDOW_LENGTH = 'h0004;
  localparam int ADDRESS_WINDOW_COUNT = 'h0005;
  localparam int ADDRESS_OVERRUN_COUNT = 'h0006;
  localparam int ADDRESS_SNAPSHOT_GAPS0 = 'h0007;
  localparam int ADDRESS_SNAPSHOT_GAPS1 = 'h0008;
  localparam int ADDRESS_LMS_CONTROL = 'h0010;
  localparam int ADDRESS_SKEW_CONTROL = 'h0011;
  localparam int ADDRESS_SKEW_THRESHOLD = 'h0012;
  localparam int ADDRESS_OFFSET = 'h0020;
  localparam int ADDRESS_GAIN = 'h0028;
  localparam int ADDRESS_TRIM = 'h0030;
  localparam int ADDRESS_MAX_COUNT = 'h0040;
  localparam int ADDRESS_MAX_BIN = 'h0048;
  localparam int ADDRESS_RESULT = 'h0100;
  localparam int ADDRESS_BIN = 'h1000;
  localparam int ADDRESS_SNAPSHOT = 'h2000;

  localparam logic [31:0] LMS_CONTROL_MASK = 32'h00FF_FF03;
  localparam logic [31:0] SKEW_CONTROL_MASK = 32'h0000_00F1;

  // Window controller states
  localparam int WINDOW_HELD = 0;
  localparam int WINDOW_CLEAR = 1;
  localparam int WINDOW_IDLE = 2;
  localparam int WINDOW_COUNT = 3;
  localparam int WINDOW_SCAN = 4;

  // Front end arithmetic

  function automatic int saturate8(longint value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return int'(value);
  endfunction

  function automatic int lane_sample(logic [63:0] window, int lane);
    logic [7:0] sample;
    sample = window[8*lane +: 8];
    return int'($signed(sample));
  endfunction

  function automatic int offset_value(logic [11:0] field);
    return int'($signed(field));
  endfunction

  function automatic int subtract_offset(int sample, int offset);
    return sample * 16 - offset;
  endfunction

  // Round half up and saturate the 25-bit product of a difference and a gain
  function automatic int round_product(longint product);
    return saturate8((product + 16384) >>> 15);
  endfunction

  function automatic int sign_of(longint value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint saturate44(longint value);
    return clamp(value, -(64'sd1 <<< 43), (64'sd1 <<< 43) - 1);
  endfunction

  function automatic logic [31:0] result_low_word(longint value);
    logic [63:0] bits;
    bits = value;
    return bits[31:0];
  endfunction

  function automatic logic [31:0] result_high_word(longint value);
    logic [63:0] bits;
    bits = value;
    return {{20{bits[43]}}, bits[43:32]};
  endfunction

  // Bins of one counted stretch of the stream

  class esm_histogram;
    int unsigned tally[LANES][256];

    function void clear();
      foreach (tally[lane, bin]) tally[lane][bin] = 0;
    endfunction
  endclass

  // Stage 4 of the corrected-sample path, one entry per clk cycle, with the
  // lag products summed over all cycles so that a window's result is a difference.

  class esm_stream;
    logic [63:0] window[$];
    bit valid[$];
    longint valid_total[$];
    longint lag_total[$];
    esm_histogram cache[longint];

    function void push(logic [63:0] corrected, bit corrected_valid);
      int now;
      now = window.size();
      window.push_back(corrected);
      valid.push_back(corrected_valid);
      valid_total.push_back((now == 0 ? 64'sd0 : valid_total[now - 1]) + (corrected_valid ? 1 : 0));
      for (int lag = 0; lag < LAGS; lag++) begin
        longint sum;
        sum = 0;
        if (corrected_valid) begin
          for (int lane = 0; lane < LANES; lane++) begin
            int position;
            int source_cycle;
            int source_lane;
            position = 8 * now + lane - lag;
            source_cycle = position >>> 3;
            source_lane = position & 7;
            if (source_cycle >= 0 && valid[source_cycle])
              sum += longint'(lane_sample(corrected, lane) * lane_sample(window[source_cycle], source_lane));
          end
        end
        lag_total.push_back((now == 0 ? 64'sd0 : lag_total[LAGS * (now - 1) + lag]) + sum);
      end
    endfunction

    function longint last_cycle();
      return longint'(window.size()) - 1;
    endfunction

    function longint valid_through(longint cycle);
      if (cycle < 0) return 0;
      if (cycle > last_cycle()) cycle = last_cycle();
      return valid_total[cycle];
    endfunction

    function longint valid_between(longint low, longint high);
      if (high < low) return 0;
      return valid_through(high) - valid_through(low - 1);
    endfunction

    // The cycle of the number-th valid window since the start
    function longint cycle_of_valid(longint number);
      longint low;
      longint high;
      low = 0;
      high = last_cycle();
      while (low < high) begin
        longint middle;
        middle = (low + high) / 2;
        if (valid_total[middle] >= number) high = middle;
        else low = middle + 1;
      end
      return low;
    endfunction

    // Saturation never acts within a simulation, because a lag adds at most
    // 2^17 per cycle, so the accumulators' sums can be taken as differences.
    function longint window_result(longint first, longint last, int lag);
      longint total;
      if (last - first >= (64'sd1 <<< 26))
        $fatal(1, "model: window too long for the difference form of the accumulators");
      total = lag_total[LAGS * last + lag];
      if (first > 0) total -= lag_total[LAGS * (first - 1) + lag];
      return saturate44(total);
    endfunction

    function esm_histogram histogram(longint low, longint high);
      longint key;
      esm_histogram counts;
      key = (low <<< 32) + high;
      if (cache.exists(key)) return cache[key];
      counts = new();
      counts.clear();
      for (longint cycle = low; cycle <= high; cycle++) begin
        if (valid[cycle]) begin
          for (int lane = 0; lane < LANES; lane++) begin
            logic [7:0] sample;
            sample = window[cycle][8*lane +: 8];
            counts.tally[lane][sample ^ 8'h80] += 1;
          end
        end
      end
      cache[key] = counts;
      return counts;
    endfunction
  endclass

  // Values that a read may return, one per cycle in which the access may
  // have been served, each with the capture register that it would leave.

  class esm_candidates;
    logic [31:0] value[$];
    bit any_value[$];
    longint capture[$];
    bit capture_known[$];
    int epoch[$];

    function void add(logic [31:0] read_value, bit any_read, longint captured, bit captured_known, int reset_epoch);
      int last;
      last = value.size() - 1;
      if (last >= 0 && value[last] == read_value && any_value[last] == any_read && capture[last] == captured
          && capture_known[last] == captured_known && epoch[last] == reset_epoch)
        return;
      value.push_back(read_value);
      any_value.push_back(any_read);
      capture.push_back(captured);
      capture_known.push_back(captured_known);
      epoch.push_back(reset_epoch);
    endfunction

    function void clear();
      value.delete();
      any_value.delete();
      capture.delete();
      capture_known.delete();
      epoch.delete();
    endfunction

    function bit usable(int index, bit acknowledged_in_reset, int reset_epoch);
      if (acknowledged_in_reset) return epoch[index] < reset_epoch;
      return epoch[index] == reset_epoch;
    endfunction

    function string describe(bit acknowledged_in_reset, int reset_epoch);
      string text;
      text = "";
      foreach (value[index]) begin
        if (!usable(index, acknowledged_in_reset, reset_epoch)) continue;
        if (any_value[index]) text = {text, " any"};
        else text = {text, $sformatf(" %08h", value[index])};
      end
      if (text == "") text = " none";
      return text;
    endfunction
  endclass

  // What the window controllers share with the rest of the model

  class esm_shared;
    logic [31:0] window_length;
    bit continuous;
    bit read_pending;
    int read_address;
    int epoch;
    longint request_cycle;
  endclass

  // Window controller, histogram contents, tile results and their counters.
  // Where the order of a status clear and a scan is free, the model keeps one
  // of these for each outcome and drops one when a read disagrees with it.
  // Each one is woken only when its phase ends or its window is complete.

  class esm_window;
    esm_stream stream;
    esm_shared shared;

    int state;
    longint phase_end;
    bit go_count;
    longint fuzzy_low;
    longint fuzzy_high;
    longint last_change;
    longint count_base;
    longint first_cycle;
    longint histogram_low;
    longint histogram_high;
    bit ready;
    logic [31:0] windows;
    logic [31:0] overruns;
    logic [31:0] max_count[LANES];
    logic [7:0] max_bin[LANES];
    longint result[LAGS];
    longint result_old[LAGS];
    longint result_cycle;
    longint capture[$];
    bit capture_known;
    bit clear_pending;
    longint wake_cycle;
    longint wake_count;

    esm_candidates candidates;
    esm_window child;
    bit dead;
    string death;

    function new(esm_stream shared_stream, esm_shared shared_values);
      stream = shared_stream;
      shared = shared_values;
      candidates = new();
      child = null;
      dead = 0;
      death = "";
      reset();
    endfunction

    function esm_window copy();
      esm_window twin;
      twin = new(stream, shared);
      twin.state = state;
      twin.phase_end = phase_end;
      twin.go_count = go_count;
      twin.fuzzy_low = fuzzy_low;
      twin.fuzzy_high = fuzzy_high;
      twin.last_change = last_change;
      twin.count_base = count_base;
      twin.first_cycle = first_cycle;
      twin.histogram_low = histogram_low;
      twin.histogram_high = histogram_high;
      twin.ready = ready;
      twin.windows = windows;
      twin.overruns = overruns;
      twin.max_count = max_count;
      twin.max_bin = max_bin;
      twin.result = result;
      twin.result_old = result_old;
      twin.result_cycle = result_cycle;
      twin.capture = capture;
      twin.capture_known = capture_known;
      twin.clear_pending = clear_pending;
      foreach (candidates.value[index])
        twin.candidates.add(candidates.value[index], candidates.any_value[index], candidates.capture[index],
                            candidates.capture_known[index], candidates.epoch[index]);
      return twin;
    endfunction

    function void kill(string reason);
      if (dead) return;
      dead = 1;
      death = reason;
    endfunction

    function void reset();
      state = WINDOW_HELD;
      phase_end = 0;
      go_count = 0;
      fuzzy_low = 1;
      fuzzy_high = 0;
      last_change = 0;
      count_base = 0;
      first_cycle = 0;
      histogram_low = 1;
      histogram_high = 0;
      ready = 0;
      windows = 0;
      overruns = 0;
      foreach (max_count[lane]) begin
        max_count[lane] = 0;
        max_bin[lane] = 0;
      end
      foreach (result[lag]) begin
        result[lag] = 0;
        result_old[lag] = 0;
      end
      result_cycle = -1000;
      capture.delete();
      capture_known = 0;
      clear_pending = 0;
      wake_cycle = -1;
      wake_count = -1;
    endfunction

    // The cycle, or the total of valid windows, at which this controller next needs a look
    function void schedule();
      logic [31:0] limit;
      longint counted;
      wake_cycle = -1;
      wake_count = -1;
      limit = shared.window_length == 0 ? 32'd1 : shared.window_length;
      if (dead) return;
      if (state == WINDOW_CLEAR || state == WINDOW_SCAN) wake_cycle = phase_end;
      if (state == WINDOW_COUNT) begin
        wake_count = count_base + longint'(limit);

        // A length below the count already reached ends the window at the next valid window
        counted = stream.valid_through(stream.last_cycle() - 1);
        if (wake_count <= counted) wake_count = counted + 1;
      end
    endfunction

    function void change(int next_state, longint from_cycle);
      state = next_state;
      last_change = from_cycle;
    endfunction

    function void enter_clear(longint from_cycle, bit then_count);
      histogram_low = 1;
      histogram_high = 0;
      fuzzy_low = 1;
      fuzzy_high = 0;
      go_count = then_count;
      phase_end = from_cycle + CLEAR_CYCLES - 1;
      change(WINDOW_CLEAR, from_cycle);
    endfunction

    // The controller leaves reset in cycle release_cycle and clears first
    function void release_reset(longint release_cycle);
      enter_clear(release_cycle, 0);
    endfunction

    function void take_last(longint cycle);
      result_old = result;
      foreach (result[lag]) result[lag] = stream.window_result(first_cycle, cycle, lag);
      result_cycle = cycle;
      phase_end = cycle + SCAN_CYCLES;
      change(WINDOW_SCAN, cycle + 1);
    endfunction

    function void complete_scan(longint cycle);
      esm_histogram counts;
      counts = stream.histogram(histogram_low, histogram_high);
      for (int lane = 0; lane < LANES; lane++) begin
        max_count[lane] = 0;
        max_bin[lane] = 0;
        for (int bin = 0; bin < 256; bin++) begin
          if (counts.tally[lane][bin] > max_count[lane]) begin
            max_count[lane] = counts.tally[lane][bin];
            max_bin[lane] = bin[7:0];
          end
        end
      end
      ready = 1;
      windows += 1;
      if (shared.continuous) enter_clear(cycle + 1, 1);
      else change(WINDOW_IDLE, cycle + 1);
    endfunction

    function void finish_window(longint cycle);
      if (ready && clear_pending) begin
        child = copy();
        child.ready = 0;
        child.clear_pending = 0;
        child.take_last(cycle);
      end
      if (ready) begin
        overruns += 1;
        if (shared.continuous) enter_clear(cycle + 1, 1);
        else change(WINDOW_IDLE, cycle + 1);
      end
      else begin
        take_last(cycle);
      end
    endfunction

    // Woken in cycle `cycle`, the last of a phase or the one that completes a window
    function void wake(longint cycle);
      child = null;
      case (state)
        WINDOW_CLEAR: begin
          if (go_count && stream.valid_between(fuzzy_low, fuzzy_high) != 0)
            kill("a valid window reached the controller while the start of counting was uncertain");
          if (go_count) begin
            count_base = stream.valid_through(cycle);
            change(WINDOW_COUNT, cycle + 1);
          end
          else begin
            change(WINDOW_IDLE, cycle + 1);
          end
        end
        WINDOW_COUNT: begin
          first_cycle = stream.cycle_of_valid(count_base + 1);
          histogram_low = first_cycle;
          histogram_high = cycle;
          finish_window(cycle);
        end
        WINDOW_SCAN: begin
          if (clear_pending) begin
            child = copy();
            child.clear_pending = 0;
            child.complete_scan(cycle);
          end
          complete_scan(cycle);
        end
        default: ;
      endcase
    endfunction

    function bit changing_since(longint request_cycle, longint cycle);
      return last_change > request_cycle || (fuzzy_low <= cycle && fuzzy_high >= request_cycle);
    endfunction

    // Writes, landing at the edge that starts cycle `cycle`
    function void start_command(longint cycle, longint request_cycle);
      if (changing_since(request_cycle, cycle)) begin
        kill("COMMAND.start was written while the controller changed state");
        return;
      end
      if (state != WINDOW_IDLE) return;
      enter_clear(cycle, 1);
      fuzzy_low = request_cycle + CLEAR_CYCLES;
      fuzzy_high = phase_end + 1;
    endfunction

    function void abort_command(longint cycle, longint request_cycle);
      if (changing_since(request_cycle, cycle)) begin
        kill("COMMAND.abort was written while the controller changed state");
        return;
      end
      case (state)
        WINDOW_COUNT: begin
          longint counted;
          if (stream.valid_between(request_cycle, cycle - 1) != 0)
            kill("COMMAND.abort was written while windows were counted");
          counted = stream.valid_through(cycle - 1);
          if (counted > count_base) begin
            histogram_low = stream.cycle_of_valid(count_base + 1);
            histogram_high = stream.cycle_of_valid(counted);
          end
          change(WINDOW_IDLE, cycle);
        end
        WINDOW_SCAN: change(WINDOW_IDLE, cycle);
        WINDOW_CLEAR: go_count = 0;
        default: ;
      endcase
    endfunction

    function void register_written(longint request_cycle, bit changed);
      if (changed && last_change > request_cycle) kill("CONTROL or WINDOW_LENGTH was written while the controller changed state");
    endfunction

    function void status_clear();
      if (clear_pending) begin
        ready = 0;
        clear_pending = 0;
      end
    endfunction

    function logic [31:0] bin_value(int window_state, int lane, int bin);
      if (window_state != WINDOW_IDLE) return 32'hFFFF_FFFF;
      if (histogram_low > histogram_high) return 0;
      return stream.histogram(histogram_low, histogram_high).tally[lane][bin];
    endfunction

    // Add what a read of the pending address returns in the present state,
    // or in either state of a phase end that is not known to the cycle
    function void collect(bit with_alternatives);
      int address;
      int states[$];
      if (dead) return;
      address = shared.read_address;
      states.push_back(state);
      if (with_alternatives) begin
        states.push_back(WINDOW_CLEAR);
        states.push_back(go_count ? WINDOW_COUNT : WINDOW_IDLE);
      end

      if (address == ADDRESS_STATUS) begin
        foreach (states[index]) begin
          logic [31:0] status;
          status = 0;
          status[0] = ready;
          status[1] = states[index] != WINDOW_IDLE;
          status[2] = states[index] == WINDOW_COUNT || states[index] == WINDOW_SCAN;
          candidates.add(status, 0, 0, 0, shared.epoch);
        end
      end
      else if (address == ADDRESS_WINDOW_COUNT) candidates.add(windows, 0, 0, 0, shared.epoch);
      else if (address == ADDRESS_OVERRUN_COUNT) candidates.add(overruns, 0, 0, 0, shared.epoch);
      else if (address >= ADDRESS_MAX_COUNT && address < ADDRESS_MAX_COUNT + LANES)
        candidates.add(max_count[address - ADDRESS_MAX_COUNT], 0, 0, 0, shared.epoch);
      else if (address >= ADDRESS_MAX_BIN && address < ADDRESS_MAX_BIN + LANES)
        candidates.add({24'd0, max_bin[address - ADDRESS_MAX_BIN]}, 0, 0, 0, shared.epoch);
      else if (address >= ADDRESS_RESULT && address < ADDRESS_RESULT + 'h100) begin
        int lag;
        lag = (address - ADDRESS_RESULT) >> 1;
        if (lag >= LAGS) begin
          candidates.add(0, 0, 0, 0, shared.epoch);
        end
        else if (address[0] == 1'b0) begin
          candidates.add(result_low_word(result[lag]), 0, result[lag], 1, shared.epoch);
          if (with_alternatives || shared.request_cycle <= result_cycle + TILE_SETTLE_CYCLES)
            candidates.add(result_low_word(result_old[lag]), 0, result_old[lag], 1, shared.epoch);
        end
        else if (!capture_known) begin
          candidates.add(0, 1, 0, 0, shared.epoch);
        end
        else begin
          foreach (capture[index]) candidates.add(result_high_word(capture[index]), 0, capture[index], 1, shared.epoch);
        end
      end
      else if (address >= ADDRESS_BIN && address < ADDRESS_BIN + 'h800) begin
        foreach (states[index])
          candidates.add(bin_value(states[index], (address >> 8) & 7, address & 255), 0, 0, 0, shared.epoch);
      end
    endfunction

    // Called at the acknowledge: the state at the end of the access, and both
    // states of any phase end whose cycle is uncertain inside the access
    function void collect_last(longint cycle);
      bit uncertain_phase;
      bit uncertain_result;
      uncertain_phase = shared.request_cycle <= fuzzy_high && cycle >= fuzzy_low;
      uncertain_result = shared.request_cycle <= result_cycle + TILE_SETTLE_CYCLES;
      collect(uncertain_phase);
      if (uncertain_result && !uncertain_phase) collect(1);
    endfunction

    // Keep this outcome only if the read agrees with it
    function void resolve(int address, logic [31:0] data, logic [31:0] mask, bit acknowledged_in_reset);
      bit matched;
      bit unknown;
      bit result_read;
      bit lag_read;
      longint kept[$];
      if (dead) return;
      matched = 0;
      unknown = 0;
      result_read = address >= ADDRESS_RESULT && address < ADDRESS_RESULT + 'h100;
      lag_read = result_read && ((address - ADDRESS_RESULT) >> 1) < LAGS;
      foreach (candidates.value[index]) begin
        if (!candidates.usable(index, acknowledged_in_reset, shared.epoch)) continue;
        if (!candidates.any_value[index] && (candidates.value[index] & mask) != (data & mask)) continue;
        matched = 1;
        if (!candidates.capture_known[index]) unknown = 1;
        else begin
          bit seen;
          seen = 0;
          foreach (kept[other]) if (kept[other] == candidates.capture[index]) seen = 1;
          if (!seen) kept.push_back(candidates.capture[index]);
        end
      end
      if (!matched) begin
        kill($sformatf("read of %04h returned %08h, expected%s (mask %08h)", address, data,
                       candidates.describe(acknowledged_in_reset, shared.epoch), mask));
      end
      else if (result_read) begin
        if (!lag_read && address[0] == 1'b0) capture_known = 0;
        else if (lag_read) begin
          capture = kept;
          capture_known = !unknown;
        end
      end
      candidates.clear();
    endfunction
  endclass

  // The whole block, one clk cycle at a time

  class esm_model;
    esm_stream stream;
    esm_shared shared;
    esm_window windows[$];
    esm_window cycle_wait[longint][$];
    esm_window count_wait[longint][$];
    esm_candidates shared_read;
    logic [31:0] status_seen[$];
    string deaths[$];

    longint cycle;
    bit [2:0] release_stages;
    bit reset_low;
    int epoch;
    int errors;

    // Corrected-sample path
    logic [63:0] input_window;
    bit input_valid;
    int difference[LANES];
    bit difference_valid;
    int product[LANES];
    bit product_valid;
    logic [63:0] corrected;
    bit corrected_valid;
    logic [63:0] output_window;
    bit output_valid;

    // Registers, with CONTROL and WINDOW_LENGTH kept in `shared`
    logic [31:0] lms_control;
    logic [31:0] skew_control;
    logic [15:0] skew_threshold;
    logic [11:0] offset0;
    logic [11:0] gain0;
    longint offset_integrator[LANES];
    longint gain_integrator[LANES];
    logic [5:0] trim[LANES];

    // Skew loop
    longint skew_sum[LANES];
    longint skew_period;
    logic [63:0] skew_previous;
    bit skew_previous_valid;

    // Snapshot buffers
    logic [63:0] snapshot[2][256];
    bit snapshot_known[2][256];
    bit recording;
    bit snapshot_buffer;
    bit next_buffer;
    int snapshot_index;
    logic [15:0] snapshot_gaps[2];
    bit snapshot_done[2];
    longint snapshot_capture[$];
    bit snapshot_capture_known;

    // Register access in flight
    bit access_pending;
    bit access_write;
    int access_address;
    logic [31:0] access_data;
    longint access_request_cycle;
    bit access_stream_seen;
    bit access_window_seen;
    bit access_capture_ended;
    bit write_due;
    int due_address;
    logic [31:0] due_data;
    longint due_request_cycle;
    bit due_stream_seen;
    bit due_window_seen;
    bit due_capture_ended;

    // A write abandoned by cfg_rst_n, done or not
    bit uncertain;
    int uncertain_address;
    logic [31:0] uncertain_data;

    // A trim that a write may already have changed
    bit trim_pending[LANES];
    logic [5:0] trim_written[LANES];

    function new();
      esm_window controller;
      stream = new();
      shared = new();
      shared.read_pending = 0;
      shared_read = new();
      controller = new(stream, shared);
      windows.push_back(controller);
      cycle = 0;
      epoch = 0;
      errors = 0;
      access_pending = 0;
      write_due = 0;
      uncertain = 0;
      foreach (snapshot_known[buffer, entry]) snapshot_known[buffer][entry] = 0;
      for (int lane = 0; lane < LANES; lane++) trim_pending[lane] = 0;
      reset_state();
      release_stages = 3'b000;
      reset_low = 1;
      stream.push(0, 0);
    endfunction

    function void error(string text);
      errors++;
      $display("MISMATCH cycle %0d: %s", cycle, text);
    endfunction

    function void reset_state();
      input_window = 0;
      input_valid = 0;
      difference_valid = 0;
      product_valid = 0;
      corrected = 0;
      corrected_valid = 0;
      output_window = 0;
      output_valid = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        difference[lane] = 0;
        product[lane] = 0;
        offset_integrator[lane] = 0;
        gain_integrator[lane] = 64'h800 << 8;
        trim[lane] = 6'd32;
        skew_sum[lane] = 0;
      end
      shared.continuous = 0;
      shared.window_length = 32'h0001_0000;
      lms_control = 0;
      skew_control = 0;
      skew_threshold = 0;
      offset0 = 0;
      gain0 = 12'h800;
      skew_period = 0;
      skew_previous = 0;
      skew_previous_valid = 0;
      recording = 0;
      snapshot_buffer = 0;
      next_buffer = 0;
      snapshot_index = 0;
      snapshot_gaps[0] = 0;
      snapshot_gaps[1] = 0;
      snapshot_done[0] = 0;
      snapshot_done[1] = 0;
      snapshot_capture.delete();
      snapshot_capture_known = 0;
      // The SRAMs keep their contents, but nothing says which capture wrote them last
      foreach (snapshot_known[buffer, entry]) snapshot_known[buffer][entry] = 0;
    endfunction

    // rst_n fell: the compute domain resets at once
    function void assert_reset();
      if (reset_low) return;
      reset_low = 1;
      epoch++;
      release_stages = 3'b000;
      reset_state();
      write_due = 0;
      shared.epoch = epoch;
      foreach (windows[index]) windows[index].reset();
      cycle_wait.delete();
      count_wait.delete();
    endfunction

    function void schedule(esm_window pair);
      pair.schedule();
      if (pair.wake_cycle >= 0) cycle_wait[pair.wake_cycle].push_back(pair);
      if (pair.wake_count >= 0) count_wait[pair.wake_count].push_back(pair);
    endfunction

    function void after_event(esm_window pair);
      schedule(pair);
      if (shared.read_pending) pair.collect(0);
      if (pair.child != null) begin
        windows.push_back(pair.child);
        schedule(pair.child);
        if (shared.read_pending) pair.child.collect(0);
        pair.child = null;
      end
    endfunction

    // Wake the controllers whose phase ends, or whose window completes, in cycle `stage4_cycle`
    function void run_windows(longint stage4_cycle);
      if (stream.valid[stage4_cycle]) begin
        longint total;
        total = stream.valid_total[stage4_cycle];
        if (count_wait.exists(total)) begin
          esm_window due[$];
          due = count_wait[total];
          count_wait.delete(total);
          foreach (due[index]) begin
            if (due[index].dead || due[index].state != WINDOW_COUNT || due[index].wake_count != total) continue;
            due[index].wake(stage4_cycle);
            after_event(due[index]);
          end
        end
      end
      if (cycle_wait.exists(stage4_cycle)) begin
        esm_window due[$];
        due = cycle_wait[stage4_cycle];
        cycle_wait.delete(stage4_cycle);
        foreach (due[index]) begin
          if (due[index].dead || due[index].wake_cycle != stage4_cycle) continue;
          if (due[index].state != WINDOW_CLEAR && due[index].state != WINDOW_SCAN) continue;
          due[index].wake(stage4_cycle);
          after_event(due[index]);
        end
      end
    endfunction

    // Applied values
    function int lane_offset(int lane);
      if (lane == 0) return offset_value(offset0);
      return int'(offset_integrator[lane] >>> 8);
    endfunction

    function int lane_gain(int lane);
      if (lane == 0) return int'(gain0);
      return int'(gain_integrator[lane] >> 8);
    endfunction

    function logic [47:0] trims();
      logic [47:0] packed_trims;
      for (int lane = 0; lane < LANES; lane++) packed_trims[6*lane +: 6] = trim[lane];
      return packed_trims;
    endfunction

    function bit running();
      return !reset_low && release_stages == 3'b111;
    endfunction

    // One rising edge of clk, with the inputs presented in the cycle before it
    function void step(bit rst_level, logic [63:0] adc_data, bit adc_valid);
      cycle++;
      if (!rst_level) begin
        assert_reset();
        stream.push(0, 0);
        return;
      end
      reset_low = 0;
      if (release_stages != 3'b111) begin
        release_stages = {release_stages[1:0], 1'b1};
        if (release_stages == 3'b111) begin
          foreach (windows[index]) begin
            windows[index].release_reset(cycle);
            after_event(windows[index]);
          end
          if (access_pending) begin
            access_request_cycle = cycle;
            access_stream_seen = 0;
            access_window_seen = 0;
            access_capture_ended = 0;
          end
        end
        stream.push(0, 0);
        collect();
        return;
      end
      advance(adc_data, adc_valid);
      collect();
    endfunction

    function void advance(logic [63:0] adc_data, bit adc_valid);
      longint stage4_cycle;
      longint next_offset[LANES];
      longint next_gain[LANES];
      logic [5:0] next_trim[LANES];
      int next_difference[LANES];
      int next_product[LANES];
      logic [63:0] next_corrected;

      stage4_cycle = cycle - 1;

      // Offset and gain loops
      for (int lane = 0; lane < LANES; lane++) begin
        next_offset[lane] = offset_integrator[lane];
        next_gain[lane] = gain_integrator[lane];
        next_trim[lane] = trim[lane];
      end
      if (corrected_valid) begin
        int reference;
        reference = lane_sample(corrected, 0);
        for (int lane = 1; lane < LANES; lane++) begin
          int sample;
          sample = lane_sample(corrected, lane);
          if (lms_control[8 + lane]) continue;
          if (lms_control[0])
            next_offset[lane] = clamp(offset_integrator[lane] + sign_of(sample - reference) * (64'sd1 <<< lms_control[19:16]),
                                      -(64'sd1 <<< 19), (64'sd1 <<< 19) - 1);
          if (lms_control[1])
            next_gain[lane] = clamp(gain_integrator[lane] + sign_of(magnitude(reference) - magnitude(sample)) * (64'sd1 <<< lms_control[23:20]),
                                    0, (64'sd1 <<< 20) - 1);
        end
      end

      // Skew loop
      if (!skew_control[0]) begin
        foreach (skew_sum[lane]) skew_sum[lane] = 0;
        skew_period = 0;
        skew_previous = 0;
        skew_previous_valid = 0;
      end
      else begin
        int signs[LANES];
        int previous_signs[LANES];
        longint period;
        for (int lane = 0; lane < LANES; lane++) begin
          signs[lane] = sign_of(lane_sample(corrected, lane));
          previous_signs[lane] = sign_of(lane_sample(skew_previous, lane));
        end
        if (corrected_valid)
          for (int lane = 1; lane < 7; lane++)
            skew_sum[lane] += signs[lane] * signs[lane + 1] - signs[lane - 1] * signs[lane];
        if (skew_previous_valid)
          skew_sum[7] += (corrected_valid ? previous_signs[7] * signs[0] : 0) - previous_signs[6] * previous_signs[7];
        period = skew_period + (corrected_valid ? 1 : 0);
        if (corrected_valid && period >= (64'sd1 <<< skew_control[7:4])) begin
          for (int lane = 1; lane < LANES; lane++) begin
            if (skew_sum[lane] > longint'(skew_threshold) && trim[lane] != 0) next_trim[lane] = trim[lane] - 1;
            if (skew_sum[lane] < -longint'(skew_threshold) && trim[lane] != 63) next_trim[lane] = trim[lane] + 1;
            skew_sum[lane] = 0;
          end
          skew_period = 0;
        end
        else begin
          skew_period = period;
        end
        skew_previous = corrected;
        skew_previous_valid = corrected_valid;
      end

      // Snapshot capture
      if (recording) begin
        if (corrected_valid) begin
          snapshot[snapshot_buffer][snapshot_index] = corrected;
          snapshot_known[snapshot_buffer][snapshot_index] = 1;
          snapshot_index++;
          if (snapshot_index == 256) begin
            recording = 0;
            snapshot_done[snapshot_buffer] = 1;
            next_buffer = !snapshot_buffer;
            if (access_pending) access_capture_ended = 1;
            if (write_due) due_capture_ended = 1;
          end
        end
        else if (snapshot_index > 0 && snapshot_gaps[snapshot_buffer] != 16'hFFFF) begin
          snapshot_gaps[snapshot_buffer] += 1;
        end
      end

      // Corrected-sample path
      for (int lane = 0; lane < LANES; lane++) begin
        next_difference[lane] = subtract_offset(lane_sample(input_window, lane), lane_offset(lane));
        next_product[lane] = difference[lane] * lane_gain(lane);
        next_corrected[8*lane +: 8] = product_valid ? 8'(round_product(longint'(product[lane]))) : 8'd0;
      end
      output_window = corrected;
      output_valid = corrected_valid;
      corrected = next_corrected;
      corrected_valid = product_valid;
      product = next_product;
      product_valid = difference_valid;
      difference = next_difference;
      difference_valid = input_valid;
      input_window = adc_data;
      input_valid = adc_valid;

      offset_integrator = next_offset;
      gain_integrator = next_gain;
      trim = next_trim;

      stream.push(corrected, corrected_valid);
      run_windows(stage4_cycle);

      if (write_due) begin
        write_due = 0;
        apply_write(due_address, due_data, due_request_cycle, due_stream_seen, due_window_seen, due_capture_ended);
      end
      prune();

      if (access_pending && access_write) begin
        if (input_valid || difference_valid || product_valid || corrected_valid || skew_previous_valid)
          access_stream_seen = 1;
        if (corrected_valid) access_window_seen = 1;
      end
      if (write_due) begin
        if (input_valid || difference_valid || product_valid || corrected_valid || skew_previous_valid)
          due_stream_seen = 1;
        if (corrected_valid) due_window_seen = 1;
      end
    endfunction

    // Writes whose landing cycle the bench keeps out of the way of the stream
    function void discipline(bit stream_seen, string name);
      if (stream_seen)
        error($sformatf("bench: %s was written while samples were in flight, so its landing cycle matters", name));
    endfunction

    function void apply_write(int address, logic [31:0] data, longint request_cycle,
                              bit stream_seen, bit window_seen, bit capture_ended);
      if (address == ADDRESS_CONTROL) begin
        foreach (windows[index]) windows[index].register_written(request_cycle, data[0] != shared.continuous);
        shared.continuous = data[0];
      end
      else if (address == ADDRESS_COMMAND) begin
        if (data[0]) foreach (windows[index]) begin
          windows[index].start_command(cycle, request_cycle);
          schedule(windows[index]);
        end
        if (data[1]) foreach (windows[index]) begin
          windows[index].abort_command(cycle, request_cycle);
          schedule(windows[index]);
        end
        if (data[2]) begin
          if (capture_ended) error("bench: COMMAND.snapshot was written while a capture ended");
          else if (!recording) begin
            if (window_seen) error("bench: COMMAND.snapshot was written while valid windows reached stage 4");
            recording = 1;
            snapshot_buffer = next_buffer;
            snapshot_index = 0;
            snapshot_gaps[next_buffer] = 0;
            snapshot_done[next_buffer] = 0;
          end
        end
      end
      else if (address == ADDRESS_STATUS) begin
        if (data[0]) foreach (windows[index]) windows[index].status_clear();
      end
      else if (address == ADDRESS_WINDOW_LENGTH) begin
        foreach (windows[index]) windows[index].register_written(request_cycle, data != shared.window_length);
        shared.window_length = data;
        foreach (windows[index]) if (windows[index].state == WINDOW_COUNT) schedule(windows[index]);
      end
      else if (address == ADDRESS_LMS_CONTROL) begin
        discipline(stream_seen, "LMS_CONTROL");
        lms_control = data & LMS_CONTROL_MASK;
      end
      else if (address == ADDRESS_SKEW_CONTROL) begin
        discipline(stream_seen, "SKEW_CONTROL");
        skew_control = data & SKEW_CONTROL_MASK;
      end
      else if (address == ADDRESS_SKEW_THRESHOLD) begin
        discipline(stream_seen && skew_control[0], "SKEW_THRESHOLD");
        skew_threshold = data[15:0];
      end
      else if (address >= ADDRESS_OFFSET && address < ADDRESS_OFFSET + LANES) begin
        int lane;
        lane = address - ADDRESS_OFFSET;
        discipline(stream_seen, "OFFSET");
        if (lane == 0) offset0 = data[11:0];
        else offset_integrator[lane] = longint'(offset_value(data[11:0])) <<< 8;
      end
      else if (address >= ADDRESS_GAIN && address < ADDRESS_GAIN + LANES) begin
        int lane;
        lane = address - ADDRESS_GAIN;
        discipline(stream_seen, "GAIN");
        if (lane == 0) gain0 = data[11:0];
        else gain_integrator[lane] = longint'(data[11:0]) << 8;
      end
      else if (address >= ADDRESS_TRIM && address < ADDRESS_TRIM + LANES) begin
        int lane;
        lane = address - ADDRESS_TRIM;
        discipline(stream_seen && skew_control[0], "TRIM");
        trim[lane] = data[5:0];
        trim_pending[lane] = 0;
      end
    endfunction

    // Bits of STATUS that do not depend on the window controller
    function logic [31:0] status_shared();
      logic [31:0] status;
      status = 0;
      status[3] = recording;
      status[4] = snapshot_buffer;
      status[5] = snapshot_done[0];
      status[6] = snapshot_done[1];
      return status;
    endfunction

    function bit window_address(int address);
      return address == ADDRESS_STATUS || address == ADDRESS_WINDOW_COUNT || address == ADDRESS_OVERRUN_COUNT
          || (address >= ADDRESS_MAX_COUNT && address < ADDRESS_MAX_BIN + LANES)
          || (address >= ADDRESS_RESULT && address < ADDRESS_RESULT + 'h100)
          || (address >= ADDRESS_BIN && address < ADDRESS_BIN + 'h800);
    endfunction

    function bit plain_register(int address);
      return address == ADDRESS_CONTROL || address == ADDRESS_WINDOW_LENGTH
          || (address >= ADDRESS_LMS_CONTROL && address <= ADDRESS_SKEW_THRESHOLD)
          || (address >= ADDRESS_OFFSET && address < ADDRESS_TRIM + LANES);
    endfunction

    // What a register reads back after `data` was written to it
    function logic [31:0] written_value(int address, logic [31:0] data);
      if (address == ADDRESS_CONTROL) return {31'd0, data[0]};
      if (address == ADDRESS_WINDOW_LENGTH) return data;
      if (address == ADDRESS_LMS_CONTROL) return data & LMS_CONTROL_MASK;
      if (address == ADDRESS_SKEW_CONTROL) return data & SKEW_CONTROL_MASK;
      if (address == ADDRESS_SKEW_THRESHOLD) return {16'd0, data[15:0]};
      if (address >= ADDRESS_OFFSET && address < ADDRESS_GAIN + LANES) return {20'd0, data[11:0]};
      if (address >= ADDRESS_TRIM && address < ADDRESS_TRIM + LANES) return {26'd0, data[5:0]};
      return 0;
    endfunction

    function void shared_value(int address);
      logic [31:0] value;
      value = 0;
      if (address == ADDRESS_ID) value = BLOCK_ID;
      else if (address == ADDRESS_CONTROL) value = {31'd0, shared.continuous};
      else if (address == ADDRESS_WINDOW_LENGTH) value = shared.window_length;
      else if (address == ADDRESS_SNAPSHOT_GAPS0) value = {16'd0, snapshot_gaps[0]};
      else if (address == ADDRESS_SNAPSHOT_GAPS1) value = {16'd0, snapshot_gaps[1]};
      else if (address == ADDRESS_LMS_CONTROL) value = lms_control;
      else if (address == ADDRESS_SKEW_CONTROL) value = skew_control;
      else if (address == ADDRESS_SKEW_THRESHOLD) value = {16'd0, skew_threshold};
      else if (address >= ADDRESS_OFFSET && address < ADDRESS_OFFSET + LANES) begin
        logic [31:0] offset_bits;
        offset_bits = lane_offset(address - ADDRESS_OFFSET);
        value = {20'd0, offset_bits[11:0]};
      end
      else if (address >= ADDRESS_GAIN && address < ADDRESS_GAIN + LANES)
        value = lane_gain(address - ADDRESS_GAIN);
      else if (address >= ADDRESS_TRIM && address < ADDRESS_TRIM + LANES)
        value = {26'd0, trim[address - ADDRESS_TRIM]};
      else if (address >= ADDRESS_SNAPSHOT && address < ADDRESS_SNAPSHOT + 'h400) begin
        int buffer;
        int entry;
        buffer = (address >> 9) & 1;
        entry = (address >> 1) & 255;
        if (address[0] == 1'b0) begin
          if (recording && buffer == snapshot_buffer) shared_read.add(0, 0, 0, 1, epoch);
          else if (!snapshot_known[buffer][entry]) shared_read.add(0, 1, 0, 0, epoch);
          else shared_read.add(snapshot[buffer][entry][31:0], 0, snapshot[buffer][entry], 1, epoch);
        end
        else if (!snapshot_capture_known) begin
          shared_read.add(0, 1, 0, 0, epoch);
        end
        else begin
          foreach (snapshot_capture[index]) begin
            logic [63:0] captured;
            captured = snapshot_capture[index];
            shared_read.add(captured[63:32], 0, snapshot_capture[index], 1, epoch);
          end
        end
        return;
      end
      shared_read.add(value, 0, 0, 0, epoch);
      if (uncertain && address == uncertain_address)
        shared_read.add(written_value(address, uncertain_data), 0, 0, 0, epoch);
    endfunction

    // Record what a pending read would return if served in this cycle
    function void collect();
      if (!access_pending || access_write || !running()) return;
      if (window_address(access_address)) begin
        logic [31:0] status;
        status = status_shared();
        if (status_seen.size() == 0 || status_seen[status_seen.size() - 1] != status) status_seen.push_back(status);
      end
      else begin
        shared_value(access_address);
      end
    endfunction

    function void prune();
      esm_window alive[$];
      if (windows.size() == 0) return;
      foreach (windows[index]) begin
        if (windows[index].dead) begin
          if (deaths.size() > 40) void'(deaths.pop_front());
          deaths.push_back(windows[index].death);
        end
        else alive.push_back(windows[index]);
      end
      if (alive.size() == 0) begin
        error("no outcome of the window controller is consistent with what the block did; the last reasons:");
        foreach (deaths[index]) if (index >= deaths.size() - 6) $display("  %s", deaths[index]);
      end
      windows = alive;
    endfunction

    function int candidates_left();
      return windows.size();
    endfunction

    // The host raised cfg_req
    function void request(bit write, int address, logic [31:0] data);
      if (access_pending) error("bench: a request began while another was pending");
      access_pending = 1;
      access_write = write;
      access_address = address;
      access_data = data;
      access_request_cycle = cycle;
      access_stream_seen = 0;
      access_window_seen = 0;
      access_capture_ended = 0;
      if (input_valid || difference_valid || product_valid || corrected_valid || skew_previous_valid)
        access_stream_seen = 1;
      if (corrected_valid) access_window_seen = 1;
      shared_read.clear();
      status_seen.delete();
      foreach (windows[index]) windows[index].candidates.clear();
      shared.read_pending = !write && window_address(address);
      shared.read_address = address;
      shared.request_cycle = cycle;
      if (shared.read_pending && running()) foreach (windows[index]) windows[index].collect(0);
      if (write && address == ADDRESS_STATUS && data[0])
        foreach (windows[index]) windows[index].clear_pending = 1;
      if (write && address >= ADDRESS_TRIM && address < ADDRESS_TRIM + LANES) begin
        trim_pending[address - ADDRESS_TRIM] = 1;
        trim_written[address - ADDRESS_TRIM] = data[5:0];
      end
      if (running()) collect();
    endfunction

    // The host saw cfg_ack with the data on cfg_rdata
    function void acknowledge(logic [31:0] data, bit rst_level);
      bit acknowledged_in_reset;
      if (!access_pending) begin
        error("cfg_ack rose with no request");
        return;
      end
      access_pending = 0;
      shared.read_pending = 0;
      acknowledged_in_reset = !rst_level;
      if (access_write) begin
        // Acknowledged during a compute reset, the write landed before the reset, which undid it
        if (acknowledged_in_reset) begin
          foreach (windows[index]) windows[index].clear_pending = 0;
          for (int lane = 0; lane < LANES; lane++) trim_pending[lane] = 0;
          return;
        end
        write_due = 1;
        due_address = access_address;
        due_data = access_data;
        due_request_cycle = access_request_cycle;
        due_stream_seen = access_stream_seen;
        due_window_seen = access_window_seen;
        due_capture_ended = access_capture_ended;
        if (uncertain && uncertain_address == access_address) uncertain = 0;
        return;
      end
      if (window_address(access_address)) begin
        logic [31:0] mask;
        mask = 32'hFFFF_FFFF;
        if (access_address == ADDRESS_STATUS) begin
          bit seen;
          mask = 32'h0000_0007;
          seen = 0;
          foreach (status_seen[index]) if (status_seen[index] == (data & ~mask)) seen = 1;
          if (!seen && status_seen.size() != 0)
            error($sformatf("STATUS read %08h, but the snapshot bits were never %08h", data, data & ~mask));
        end
        foreach (windows[index]) begin
          if (running()) windows[index].collect_last(cycle);
          windows[index].resolve(access_address, data, mask, acknowledged_in_reset);
        end
        prune();
      end
      else begin
        resolve_shared(data, acknowledged_in_reset);
      end
    endfunction

    function void resolve_shared(logic [31:0] data, bit acknowledged_in_reset);
      bit matched;
      bit unknown;
      bit snapshot_read;
      longint kept[$];
      matched = 0;
      unknown = 0;
      snapshot_read = access_address >= ADDRESS_SNAPSHOT && access_address < ADDRESS_SNAPSHOT + 'h400;
      foreach (shared_read.value[index]) begin
        if (!shared_read.usable(index, acknowledged_in_reset, epoch)) continue;
        if (!shared_read.any_value[index] && shared_read.value[index] != data) continue;
        matched = 1;
        if (!shared_read.capture_known[index]) unknown = 1;
        else kept.push_back(shared_read.capture[index]);
      end
      if (!matched) begin
        error($sformatf("read of %04h returned %08h, expected%s", access_address, data,
                        shared_read.describe(acknowledged_in_reset, epoch)));
      end
      else begin
        if (snapshot_read) begin
          snapshot_capture = kept;
          snapshot_capture_known = !unknown;
        end
        if (uncertain && access_address == uncertain_address) begin
          if (data == written_value(uncertain_address, uncertain_data) && !acknowledged_in_reset)
            apply_write(uncertain_address, uncertain_data, cycle, 0, 0, 0);
          uncertain = 0;
        end
      end
      shared_read.clear();
    endfunction

    // cfg_rst_n ended the access before cfg_ack, so a write is done completely or not at all
    function void abandon();
      if (!access_pending) return;
      access_pending = 0;
      shared.read_pending = 0;
      if (access_write) begin
        if (access_address == ADDRESS_COMMAND || access_address == ADDRESS_STATUS)
          error("bench: a command or status write was abandoned, which the model does not follow");
        else if (plain_register(access_address)) begin
          uncertain = 1;
          uncertain_address = access_address;
          uncertain_data = access_data;
        end
      end
      else begin
        if (access_address >= ADDRESS_SNAPSHOT && access_address < ADDRESS_SNAPSHOT + 'h400 && access_address[0] == 1'b0)
          snapshot_capture_known = 0;
        if (access_address >= ADDRESS_RESULT && access_address < ADDRESS_RESULT + 'h100 && access_address[0] == 1'b0)
          foreach (windows[index]) windows[index].capture_known = 0;
      end
    endfunction

    // Compare the clk-domain outputs. A pending trim write may show at any edge.
    function void check_outputs(logic [63:0] dut_cs_data, logic dut_cs_valid, logic [47:0] dut_trim);
      if (dut_cs_valid !== output_valid || dut_cs_data !== output_window)
        error($sformatf("cs_valid %b cs_data %016h, expected %b %016h", dut_cs_valid, dut_cs_data, output_valid, output_window));
      for (int lane = 0; lane < LANES; lane++) begin
        logic [5:0] shown;
        shown = dut_trim[6*lane +: 6];
        if (shown === trim[lane]) continue;
        if (running() && trim_pending[lane] && shown === trim_written[lane]) begin
          trim[lane] = shown;
          continue;
        end
        if (running() && uncertain && uncertain_address == ADDRESS_TRIM + lane && shown === uncertain_data[5:0]) begin
          trim[lane] = shown;
          uncertain = 0;
          continue;
        end
        error($sformatf("adc_trim lane %0d is %0d, expected %0d", lane, shown, trim[lane]));
      end
    endfunction
  endclass

endpackage
