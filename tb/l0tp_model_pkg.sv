// Tetbury-L0TP reference model

package l0tp_model_pkg;

  import l0tp_pkg::*;

  localparam int ENERGY_LIMIT = (1 << ENERGY_BITS) - 1;
  localparam int LANE_RING = 64;
  localparam int CLAMP_RING = 64;
  localparam int HISTORY_DEPTH = 1024;
  localparam int TAIL_SPAN = 32;
  localparam int ROW_BITS = 96;

  // Arrays of queues are sized to a power of two because the simulator loses
  // queue operations on elements of other sizes when the index is a variable
  localparam int CHANNEL_SLOTS = 64;
  localparam int PARTITION_SLOTS = 8;

  // register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_STATUS = 'h004;
  localparam int REG_TIMESTAMP_LOW = 'h008;
  localparam int REG_TIMESTAMP_HIGH = 'h00C;
  localparam int REG_PIPELINE = 'h010;
  localparam int REG_THRESHOLD_LOW = 'h014;
  localparam int REG_THRESHOLD_HIGH = 'h018;
  localparam int REG_BIST_CONTROL = 'h020;
  localparam int REG_BIST_STATUS = 'h024;
  localparam int REG_ACCEPTS = 'h028;
  localparam int REG_DROPPED = 'h040;
  localparam int REG_MASKED = 'h050;
  localparam int REG_LOST = 'h060;
  localparam int REG_CHANNEL = 'h100;
  localparam int REG_SHAPE0 = 'h200;
  localparam int REG_SHAPE1 = 'h280;
  localparam int REG_BASELINE = 'h300;

  localparam int ID_VALUE = 'h4C305450;
  localparam int PIPELINE_DEFAULT = 'h00008A1C;
  localparam int THRESHOLD_DEFAULT = 'h000FFFFF;
  localparam int CHANNEL_DEFAULT = 'h00080FFF;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;

  // status codes as a set
  localparam bit [3:0] ALLOW_OK = 4'b0001;
  localparam bit [3:0] ALLOW_LATE = 4'b0010;
  localparam bit [3:0] ALLOW_EARLY = 4'b0100;
  localparam bit [3:0] ALLOW_ABSENT = 4'b1000;

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign_extend(int value, int bits);
    int shift;
    shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  // Error counting
  class bench_log;
    static int errors = 0;
    static int printed[3] = '{0, 0, 0};
    static int limit[3] = '{200, 20, 20};

    // Primitive mismatches repeat every cycle, so they have their own print
    // limit, and so do those of the valid safety check
    static function void mismatch(longint cycle, string what, int kind = 0);
      string kinds[3];
      kinds = '{"readout and register", "primitive", "valid safety"};
      errors++;
      if (printed[kind] < limit[kind]) begin
        printed[kind]++;
        $display("MISMATCH cycle %0d: %s", cycle, what);
      end else if (printed[kind] == limit[kind]) begin
        printed[kind]++;
        $display("MISMATCH further %s mismatches not printed", kinds[kind]);
      end
    endfunction
  endclass

  // Working copy of the configuration
  class model_settings;
    int window_length;
    int coincidence;
    int baseline_shift;
    int cfd_delay;
    int cfd_fraction;
    int threshold_low;
    int threshold_high;
    int threshold[CHANNELS];
    int gain[CHANNELS];
    int detector[CHANNELS];
    int shape[2][SHAPE_ENTRIES];

    function new();
      set_pipeline(PIPELINE_DEFAULT);
      threshold_low = THRESHOLD_DEFAULT;
      threshold_high = THRESHOLD_DEFAULT;
      for (int ch = 0; ch < CHANNELS; ch++)
        set_channel(ch, CHANNEL_DEFAULT);
      for (int t = 0; t < 2; t++)
        for (int i = 0; i < SHAPE_ENTRIES; i++)
          shape[t][i] = 0;
    endfunction

    function void set_pipeline(int value);
      window_length = clamp(value & 'hF, WINDOW_MIN, WINDOW_MAX);
      coincidence = ((value >> 4) & 7) + 1;
      baseline_shift = clamp((value >> 7) & 7, 1, 6);
      cfd_delay = clamp((value >> 10) & 3, 1, 3);
      cfd_fraction = (value >> 12) & 'hF;
    endfunction

    function void set_channel(int ch, int value);
      threshold[ch] = value & 'hFFF;
      gain[ch] = (value >> 12) & 'h3FF;
      detector[ch] = (value >> 22) & 1;
    endfunction

    // Apply a register write to the working copy
    function void apply(int address, int value);
      if (address == REG_PIPELINE)
        set_pipeline(value);
      else if (address == REG_THRESHOLD_LOW)
        threshold_low = value & 'hFFFFF;
      else if (address == REG_THRESHOLD_HIGH)
        threshold_high = value & 'hFFFFF;
      else if (address >= REG_CHANNEL && address < REG_CHANNEL + 4 * CHANNELS)
        set_channel((address - REG_CHANNEL) / 4, value);
      else if (address >= REG_SHAPE0 && address < REG_SHAPE0 + 4 * SHAPE_ENTRIES)
        shape[0][(address - REG_SHAPE0) / 4] = value & 'h3FF;
      else if (address >= REG_SHAPE1 && address < REG_SHAPE1 + 4 * SHAPE_ENTRIES)
        shape[1][(address - REG_SHAPE1) / 4] = value & 'h3FF;
    endfunction
  endclass

  // Register map as seen on the bus
  class register_map;
    int value[int];

    function new();
      reset();
    endfunction

    function void reset();
      value.delete();
      value[REG_PIPELINE] = PIPELINE_DEFAULT;
      value[REG_THRESHOLD_LOW] = THRESHOLD_DEFAULT;
      value[REG_THRESHOLD_HIGH] = THRESHOLD_DEFAULT;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        value[REG_CHANNEL + 4 * ch] = CHANNEL_DEFAULT;
        value[REG_BASELINE + 4 * ch] = 0;
      end
      for (int i = 0; i < SHAPE_ENTRIES; i++) begin
        value[REG_SHAPE0 + 4 * i] = 0;
        value[REG_SHAPE1 + 4 * i] = 0;
      end
    endfunction

    static function bit mapped(int address);
      if (address[1:0] != 0)
        return 0;
      if (address <= REG_THRESHOLD_HIGH)
        return 1;
      if (address >= REG_BIST_CONTROL && address <= REG_ACCEPTS)
        return 1;
      if (address >= REG_DROPPED && address < REG_LOST + 4 * PARTITIONS)
        return 1;
      if (address >= REG_CHANNEL && address < REG_CHANNEL + 4 * CHANNELS)
        return 1;
      if (address >= REG_SHAPE0 && address < REG_SHAPE1 + 4 * SHAPE_ENTRIES)
        return 1;
      if (address >= REG_BASELINE && address < REG_BASELINE + 4 * CHANNELS)
        return 1;
      return 0;
    endfunction

    static function int field_mask(int address);
      if (address == REG_PIPELINE)
        return 'hFFFF;
      if (address == REG_THRESHOLD_LOW || address == REG_THRESHOLD_HIGH)
        return 'hFFFFF;
      if (address >= REG_CHANNEL && address < REG_CHANNEL + 4 * CHANNELS)
        return 'h7FFFFF;
      if (address >= REG_SHAPE0 && address < REG_SHAPE1 + 4 * SHAPE_ENTRIES)
        return 'h3FF;
      if (address >= REG_BASELINE && address < REG_BASELINE + 4 * CHANNELS)
        return 'h7FFFF;
      return 0;
    endfunction

    static function bit writable(int address);
      return field_mask(address) != 0;
    endfunction

    // Merge a write with its byte strobes
    function int write(int address, int data, bit [3:0] strobe);
      int merged;
      int mask;
      if (!writable(address))
        return 0;
      merged = value[address];
      for (int b = 0; b < 4; b++)
        if (strobe[b]) begin
          merged &= ~(32'hFF << (8 * b));
          merged |= data & (32'hFF << (8 * b));
        end
      mask = field_mask(address);
      value[address] = merged & mask;
      return value[address];
    endfunction
  endclass

  // Finished window of one channel
  typedef struct {
    int channel;
    longint start;
    int length;
    longint hit_cycle;
    bit crossed;
    int fine;
    int sum;
    int energy;
    bit saturated;
    bit pileup;
    bit masked;
    bit either;
    int energy_other;
    bit saturated_other;
  } window_result_t;

  // One channel pipeline
  class channel_model;
    int index;
    bit active;
    int baseline;
    int level;
    int run;
    bit tail_valid;
    int tail_amplitude;
    longint tail_peak;
    bit handover_due;
    longint handover_at;
    int next_amplitude;
    longint next_peak;
    bit window_open;
    longint window_start;
    int window_length;
    int window_sum;
    int peak_residual;
    longint peak_at;
    bit window_pileup;
    bit window_masked;
    bit crossed;
    longint cross_at;
    int cross_before;
    int cross_after;
    longint busy_end;
    int residual_history[4];
    int cf_previous;
    int last_tail;
    int last_residual;

    // A gain write that meets the windows opened from either_from to
    // either_to lets each of them take the old or the new gain
    int either_gain[2];
    longint either_from;
    longint either_to;

    function new(int index);
      this.index = index;
      active = 0;
      either_from = 1;
      either_to = 0;
    endfunction

    static function int gained(int sum, int gain, output bit saturated);
      int product;
      product = (sum > 0 ? sum : 0) * gain;
      product = product >>> GAIN_FRACTION_BITS;
      saturated = product >= ENERGY_LIMIT;
      return saturated ? ENERGY_LIMIT : product;
    endfunction

    // Start from a quiet channel at a constant pedestal
    function void sync(int pedestal, int baseline_value, model_settings s);
      int residual;
      active = 1;
      baseline = sign_extend(baseline_value, BASELINE_BITS);
      level = (baseline >>> BASELINE_FRACTION_BITS) + s.threshold[index];
      run = 0;
      tail_valid = 0;
      handover_due = 0;
      window_open = 0;
      busy_end = -1000;
      residual = pedestal - (baseline >>> BASELINE_FRACTION_BITS);
      for (int i = 0; i < 4; i++)
        residual_history[i] = residual;
      cf_previous = ((s.cfd_fraction * residual) >>> 4) - residual;
    endfunction

    function void stop();
      active = 0;
      window_open = 0;
      handover_due = 0;
    endfunction

    // Process the sample of cycle n and return whether a window closed
    function bit step(longint n, int x, model_settings s, bit mask, output window_result_t done);
      int tail;
      int y;
      int base;
      int residual;
      int cf;
      int k;
      bit above;
      bit busy;
      bit shift;
      bit update;
      bit closes;

      done = '{default: 0};
      closes = 0;
      if (!active)
        return 0;

      // hand the finished pulse over to the tail
      if (handover_due && n >= handover_at) begin
        tail_valid = 1;
        tail_amplitude = next_amplitude;
        tail_peak = next_peak;
        handover_due = 0;
      end

      // form the tail, corrected sample and residual
      tail = 0;
      if (tail_valid && n - tail_peak >= 0 && n - tail_peak < TAIL_SPAN)
        tail = (tail_amplitude * s.shape[s.detector[index]][n - tail_peak]) >>> 10;
      y = x - tail;
      base = baseline >>> BASELINE_FRACTION_BITS;
      residual = y - base;
      last_tail = tail;
      last_residual = residual;

      // compare with the level
      above = y > level;
      busy = n <= busy_end;
      shift = run >= SHIFT_RUN;

      // form the constant-fraction signal
      cf = ((s.cfd_fraction * residual_history[s.cfd_delay - 1]) >>> 4) - residual;

      // open a window
      if (above && !busy && !shift) begin
        window_open = 1;
        window_start = n;
        window_length = s.window_length;
        window_sum = 0;
        peak_residual = residual;
        peak_at = n;
        window_pileup = tail != 0;
        window_masked = mask;
        crossed = 0;
        busy_end = n + s.window_length + HOLDOFF - 1;
      end

      // accumulate the window
      if (window_open) begin
        window_sum += residual;
        if (residual > peak_residual) begin
          peak_residual = residual;
          peak_at = n;
        end
        if (!crossed && cf_previous < 0 && cf >= 0) begin
          crossed = 1;
          cross_at = n;
          cross_before = -cf_previous;
          cross_after = cf;
        end
        if (n == window_start + window_length - 1) begin
          closes = 1;
          window_open = 0;
          handover_due = 1;
          handover_at = window_start + window_length + HOLDOFF;
          next_amplitude = clamp(peak_residual, 0, 4095);
          next_peak = peak_at;
          done.channel = index;
          done.start = window_start;
          done.length = window_length;
          done.crossed = crossed;
          done.sum = window_sum;
          done.pileup = window_pileup;
          done.masked = window_masked;
          if (crossed) begin
            done.fine = clamp((32 * cross_before) / (cross_before + cross_after), 0, 31);
            done.hit_cycle = cross_at - 1;
          end else begin
            done.fine = 0;
            done.hit_cycle = window_start;
          end
          if (window_start >= either_from && window_start <= either_to) begin
            done.either = 1;
            done.energy = gained(window_sum, either_gain[0], done.saturated);
            done.energy_other = gained(window_sum, either_gain[1], done.saturated_other);
          end else begin
            done.energy = gained(window_sum, s.gain[index], done.saturated);
            done.energy_other = done.energy;
            done.saturated_other = done.saturated;
          end
        end
      end

      // update the baseline
      k = s.baseline_shift;
      update = shift || (!above && !busy);
      level = base + s.threshold[index];
      if (update)
        baseline = sign_extend(baseline + y * (1 << (BASELINE_FRACTION_BITS - k)) - (baseline >>> k), BASELINE_BITS);
      run = above ? (run < 63 ? run + 1 : 63) : 0;

      // shift the residual history
      for (int i = 3; i > 0; i--)
        residual_history[i] = residual_history[i - 1];
      residual_history[0] = residual;
      cf_previous = cf;
      return closes;
    endfunction
  endclass

  // All channels, energy lanes and sector primitives
  class block_model;
    model_settings settings;
    channel_model channel[CHANNELS];
    int lane_energy[CHANNELS][LANE_RING];
    int lane_other[CHANNELS][LANE_RING];
    bit lane_either[CHANNELS][LANE_RING];
    longint lane_start[CHANNELS][LANE_RING];
    longint lane_tag[CHANNELS][LANE_RING];
    longint either_last;
    window_result_t pending[$];
    window_result_t finished[$];
    int masked_count[PARTITIONS];
    longint masked_start[PARTITION_SLOTS][$];

    function new();
      settings = new();
      for (int ch = 0; ch < CHANNELS; ch++)
        channel[ch] = new(ch);
      either_last = -1;
      clear();
    endfunction

    function void clear();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel[ch].stop();
        for (int i = 0; i < LANE_RING; i++)
          lane_tag[ch][i] = -1;
      end
      pending.delete();
      finished.delete();
      clear_counts();
    endfunction

    function void clear_counts();
      for (int p = 0; p < PARTITIONS; p++) begin
        masked_count[p] = 0;
        masked_start[p].delete();
      end
    endfunction

    // Masked windows of partition p opened by the samples up to cycle last
    function int masked_until(int p, longint last);
      int n;
      n = 0;
      foreach (masked_start[p][i])
        if (masked_start[p][i] <= last)
          n++;
      return n;
    endfunction

    function void stop_partition(int p);
      for (int c = 0; c < CHANNELS_PER_PARTITION; c++)
        channel[p * CHANNELS_PER_PARTITION + c].stop();
    endfunction

    // Step every channel for the samples of cycle n
    function void step(longint n, int sample[CHANNELS], bit mask[PARTITIONS]);
      window_result_t done;
      int p;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        p = ch / CHANNELS_PER_PARTITION;
        if (channel[ch].step(n, sample[ch], settings, mask[p], done)) begin
          if (done.masked) begin
            masked_count[p]++;
            masked_start[p].push_back(done.start);
          end else begin
            pending.push_back(done);
            finished.push_back(done);
          end
        end
      end

      // put energies on the lanes as they appear
      while (pending.size() > 0 && pending[0].start + PARTITION_LATENCY <= n) begin
        done = pending.pop_front();
        if (channel[done.channel].active)
          for (int i = 0; i < settings.coincidence; i++) begin
            longint m;
            m = done.start + PRIMITIVE_LATENCY + i;
            lane_energy[done.channel][m % LANE_RING] = done.energy;
            lane_other[done.channel][m % LANE_RING] = done.energy_other;
            lane_either[done.channel][m % LANE_RING] = done.either;
            lane_start[done.channel][m % LANE_RING] = done.start;
            lane_tag[done.channel][m % LANE_RING] = m;
            if (done.either && m > either_last)
              either_last = m;
          end
      end
    endfunction

    // Lane of cycle m that carries an energy of either gain, with the start
    // of its window (-1 if there is none)
    function int either_lane(longint m, output longint start);
      start = -1;
      if (m > either_last)
        return -1;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (lane_tag[ch][m % LANE_RING] == m && lane_either[ch][m % LANE_RING]) begin
          start = lane_start[ch][m % LANE_RING];
          return ch;
        end
      return -1;
    endfunction

    // Primitive of cycle m, with the new-gain energy on the lanes that may
    // carry either when other is set
    function void predict(longint m, output logic [SECTORS-1:0] low, output logic [SECTORS-1:0] high,
                            output logic [CHANNELS-1:0] hit, input bit other = 0);
      int energy[CHANNELS];
      int pair[SECTORS];
      int sum;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (lane_tag[ch][m % LANE_RING] == m) begin
          hit[ch] = 1;
          energy[ch] = other ? lane_other[ch][m % LANE_RING] : lane_energy[ch][m % LANE_RING];
        end else begin
          hit[ch] = 0;
          energy[ch] = 0;
        end
      end
      for (int j = 0; j < SECTORS; j++)
        pair[j] = energy[2 * j] + energy[2 * j + 1];
      for (int s = 0; s < SECTORS; s++) begin
        sum = pair[s] + pair[(s + 1) % SECTORS];
        low[s] = sum > settings.threshold_low;
        high[s] = sum > settings.threshold_high;
      end
    endfunction

    // Hit record of a finished window
    static function logic [63:0] record(window_result_t w, longint offset, bit other = 0);
      logic [63:0] r;
      longint time_stamp;
      time_stamp = w.hit_cycle + offset;
      r = '0;
      r[63:62] = 2'(w.channel / CHANNELS_PER_PARTITION);
      r[60:58] = 3'(w.channel % CHANNELS_PER_PARTITION);
      r[57] = w.pileup;
      r[56] = other ? w.saturated_other : w.saturated;
      r[55] = !w.crossed;
      r[54:50] = 5'(w.fine);
      r[49:32] = 18'(other ? w.energy_other : w.energy);
      r[31:0] = 32'(time_stamp);
      return r;
    endfunction
  endclass

  // Raw samples as the history holds them
  class sample_history;
    logic [SAMPLE_BITS-1:0] sample[HISTORY_DEPTH][CHANNELS];
    longint tag[HISTORY_DEPTH];

    function new();
      for (int i = 0; i < HISTORY_DEPTH; i++)
        tag[i] = -1;
    endfunction

    function void write(longint n, int value[CHANNELS]);
      for (int ch = 0; ch < CHANNELS; ch++)
        sample[n % HISTORY_DEPTH][ch] = SAMPLE_BITS'(value[ch]);
      tag[n % HISTORY_DEPTH] = n;
    endfunction

    // Window words of partition p for rows starting at cycle first
    function bit words(int p, longint first, output logic [63:0] word[WINDOW_WORDS]);
      logic [WINDOW_ROWS*ROW_BITS-1:0] packed_rows;
      logic [ROW_BITS-1:0] row;
      longint n;
      for (int i = 0; i < WINDOW_ROWS; i++) begin
        n = first + i;
        if (n < 0 || tag[n % HISTORY_DEPTH] != n)
          return 0;
        row = '0;
        for (int c = 0; c < CHANNELS_PER_PARTITION; c++)
          row[SAMPLE_BITS*c +: SAMPLE_BITS] = sample[n % HISTORY_DEPTH][p * CHANNELS_PER_PARTITION + c];
        packed_rows[ROW_BITS*i +: ROW_BITS] = row;
      end
      for (int j = 0; j < WINDOW_WORDS; j++)
        word[j] = packed_rows[64*j +: 64];
      return 1;
    endfunction
  endclass

  // Expected window packet of one accept
  class window_expect;
    longint accept_cycle;
    logic [47:0] accept_time;
    bit [3:0] allowed[PARTITIONS];
    logic [63:0] data[PARTITIONS][WINDOW_WORDS];
    bit data_known[PARTITIONS];
  endclass

  // Power sequence as seen from the ports
  class power_timeline;
    longint request_rise[$];
    longint ack_rise[$];
    longint ack_fall[$];
    longint power_up[$];
    bit closed[CLAMP_RING];

    // hit_mask and the valid hold-off count, both rebuilt from the pins
    bit masking[CLAMP_RING];
    bit complete[CLAMP_RING];
    bit sequencer_running;
    bit complete_now;
    bit [4:0] holdoff_count;
    longint last_request;
    longint last_fall;

    function new();
      clear();
    endfunction

    function void clear();
      request_rise.delete();
      ack_rise.delete();
      ack_fall.delete();
      power_up.delete();
      foreach (closed[i])
        closed[i] = 1;
      foreach (masking[i]) begin
        masking[i] = 1;
        complete[i] = 0;
      end
      sequencer_running = 0;
      complete_now = 0;
      holdoff_count = 0;
      last_request = -1000000;
      last_fall = -1000000;
    endfunction

    // Record a request pin rise seen in cycle p
    function void request(longint p);
      last_request = p;
    endfunction

    // The core reset asserted in cycle n sets hit_mask and clears the
    // hold-off state at once, before the bench has filled in cycle n + 1
    function void core_reset(longint n);
      sequencer_running = 0;
      complete_now = 0;
      holdoff_count = 0;
      masking[n % CLAMP_RING] = 1;
      complete[n % CLAMP_RING] = 0;
    endfunction

    // power_off_ack falls in cycle j with the sequencer back in RUNNING
    function void acknowledge_fall(longint j);
      sequencer_running = 1;
      last_fall = j;
    endfunction

    // Fill in cycle n once its pins are seen, then step the hold-off count
    // as the gate does on the edge that ends cycle n. hit_mask rises three
    // cycles after the request pin, behind its synchronizer. A request of
    // cycle j - 3 or earlier keeps the sequencer in the power-up, so only
    // rises from j - 2 on can end RUNNING.
    function void advance(longint n, bit resetting = 0);
      bit mask_now;
      bit [4:0] count;
      if (sequencer_running && last_request >= last_fall - 2 && last_request <= n - 3)
        sequencer_running = 0;
      mask_now = resetting || !sequencer_running;
      masking[n % CLAMP_RING] = mask_now;
      complete[n % CLAMP_RING] = complete_now;
      if (resetting) begin
        holdoff_count = 0;
        complete_now = 0;
        return;
      end

      // step the count and the lanes_complete flag
      count = holdoff_count;
      if (mask_now != complete_now)
        holdoff_count = complete_now ? 0 : 4;
      else
        holdoff_count = count + 1;
      if (mask_now)
        complete_now = complete_now && !(count[4] && count[2]);
      else
        complete_now = complete_now || count == 31;
    endfunction

    // Valid of cycle m is held at 0 unless the lanes were complete in cycle m - 1
    function bit held_in(longint m);
      if (m < 2)
        return 1;
      return !complete[(m - 1) % CLAMP_RING];
    endfunction

    function bit masking_in(longint n);
      if (n < 1)
        return 1;
      return masking[n % CLAMP_RING];
    endfunction

    // Sample of a masked window whose energy could reach the lanes of cycle
    // m - TOP_LATENCY (the last such sample, or -1 if there is none). The
    // channel takes hit_mask into the window two cycles after the sample,
    // so the window of sample s is masked when hit_mask is set in s + 2.
    // Its energy would reach the primitives of cycles s + PRIMITIVE_LATENCY
    // to s + PRIMITIVE_LATENCY + C - 1.
    function longint masked_source(longint m, int coincidence_max = 8);
      for (longint s = m - PRIMITIVE_LATENCY; s > m - PRIMITIVE_LATENCY - coincidence_max; s--)
        if (masking_in(s + 2))
          return s;
      return -1;
    endfunction

    // Clamp state of cycle n, which power_off_ack shows in the same cycle
    function void clamps(longint n, bit closed_now);
      closed[n % CLAMP_RING] = closed_now;
    endfunction

    function bit closed_in(longint n);
      if (n < 1)
        return 1;
      return closed[n % CLAMP_RING];
    endfunction

    // The primitive of cycle m is blind when its lanes, those of cycle
    // m - TOP_LATENCY, were captured with the clamps closed
    function bit blind(longint m);
      return closed_in(m - TOP_LATENCY);
    endfunction

    static function longint last_before(longint list[$], longint m);
      longint found;
      found = -1000000;
      foreach (list[i])
        if (list[i] <= m && list[i] > found)
          found = list[i];
      return found;
    endfunction

    // Partitions running at accept cycle m (2 where either outcome is allowed)
    function int running(longint m);
      longint opened;
      longint closed;
      longint requested;
      opened = last_before(ack_fall, m + 3);
      closed = last_before(ack_rise, m + 3);
      requested = last_before(request_rise, m);
      if (closed >= opened)
        return 0;
      if (m <= opened + 3)
        return 2;
      if (requested > opened) begin
        if (m <= requested + 8)
          return 2;
        return 0;
      end
      return 1;
    endfunction

    // Rows from cycle first written after the partition reset (2 where either)
    function int rows_written(longint first, longint m);
      longint started;
      longint reset_end;
      started = last_before(power_up, m);
      reset_end = started + 2 + PARTITION_RESET_CYCLES;
      if (first >= reset_end + 6)
        return 1;
      if (first < reset_end - 6)
        return 0;
      return 2;
    endfunction
  endclass

  // Hit records per partition and channel
  class record_board;
    logic [63:0] expected[PARTITIONS][PARTITION_SLOTS][$];
    logic [63:0] other[PARTITIONS][PARTITION_SLOTS][$];
    longint start[PARTITIONS][PARTITION_SLOTS][$];

    // Gains that the lanes of a window with either gain agreed with, by
    // window start and channel (bit 0 old gain, bit 1 new gain)
    bit [1:0] lane_choice[longint];
    int produced[PARTITIONS];
    int seen[PARTITIONS];
    int skipped[PARTITIONS];
    int extra[PARTITIONS];

    // Window start and partition of each record found missing, until the
    // bench has judged it
    longint lost_start[$];
    int lost_partition[$];

    longint tolerated_from[$];
    longint tolerated_to[$];
    int forbidden_channel[$];
    longint forbidden_from[$];
    longint forbidden_to[$];
    int log_enable;
    logic [63:0] log[$];

    function new();
      log_enable = 0;
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int c = 0; c < CHANNELS_PER_PARTITION; c++) begin
          expected[p][c].delete();
          other[p][c].delete();
          start[p][c].delete();
        end
        produced[p] = 0;
        seen[p] = 0;
        skipped[p] = 0;
        extra[p] = 0;
      end
      lost_start.delete();
      lost_partition.delete();
      tolerated_from.delete();
      tolerated_to.delete();
      forbidden_channel.delete();
      forbidden_from.delete();
      forbidden_to.delete();
      lane_choice.delete();
    endfunction

    static function longint window_key(longint window_start, int channel);
      return window_start * CHANNEL_SLOTS + channel;
    endfunction

    // Record of the window opened in cycle window_start, and the one it
    // gives with the new gain where a gain write met it
    function void add(logic [63:0] r, longint window_start, logic [63:0] r_other = r);
      int p;
      int c;
      p = r[63:62];
      c = r[60:58];
      if (log_enable > 1)
        $display("[%0d] model record %016h", window_start, r);
      expected[p][c].push_back(r);
      other[p][c].push_back(r_other);
      start[p][c].push_back(window_start);
      produced[p]++;
    endfunction

    function void note_lost(int p, int c, int i);
      lost_start.push_back(start[p][c][i]);
      lost_partition.push_back(p);
    endfunction

    // Count the records of partition p that never came out as skipped
    function void close_missing(int p);
      for (int c = 0; c < CHANNELS_PER_PARTITION; c++) begin
        skipped[p] += expected[p][c].size();
        foreach (expected[p][c][i])
          note_lost(p, c, i);
        expected[p][c].delete();
        other[p][c].delete();
        start[p][c].delete();
      end
    endfunction

    // Hit times in these ranges may come from power-up windows
    function void tolerate(longint from, longint to);
      tolerated_from.push_back(from);
      tolerated_to.push_back(to);
    endfunction

    // A masked window of this channel must give no record, even where a
    // power-up tolerance covers its hit time
    function void forbid(int channel, longint from, longint to);
      forbidden_channel.push_back(channel);
      forbidden_from.push_back(from);
      forbidden_to.push_back(to);
    endfunction

    function bit forbidden(int channel, logic [31:0] hit_time);
      for (int i = 0; i < forbidden_from.size(); i++)
        if (channel == forbidden_channel[i] && longint'(hit_time) >= forbidden_from[i]
            && longint'(hit_time) <= forbidden_to[i])
          return 1;
      return 0;
    endfunction

    function bit tolerated(logic [31:0] hit_time);
      for (int i = 0; i < tolerated_from.size(); i++)
        if (longint'(hit_time) >= tolerated_from[i] && longint'(hit_time) <= tolerated_to[i])
          return 1;
      return 0;
    endfunction

    // Record seen on the readout in a packet of partition p
    function void check(longint cycle, int p, logic [63:0] r);
      int c;
      int found;
      if (log_enable > 1)
        $display("[%0d] seen record %016h", cycle, r);
      if (r[63:62] != p[1:0] || r[61] !== 1'b0) begin
        bench_log::mismatch(cycle, $sformatf("record %016h in a hit packet of partition %0d", r, p));
        return;
      end
      c = r[60:58];
      if (forbidden(p * CHANNELS_PER_PARTITION + c, r[31:0])) begin
        bench_log::mismatch(cycle, $sformatf("partition %0d channel %0d record %016h from a window masked by hit_mask", p, c, r));
        return;
      end
      found = -1;
      for (int i = 0; i < expected[p][c].size(); i++)
        if (expected[p][c][i] === r || other[p][c][i] === r) begin
          found = i;
          break;
        end
      if (found >= 0 && other[p][c][found] !== expected[p][c][found])
        check_gain(cycle, p, c, found, r);

      // A window that a gain write met may only differ in its energy
      if (found < 0)
        for (int i = 0; i < expected[p][c].size(); i++)
          if (other[p][c][i] !== expected[p][c][i] && energy_free(r) === energy_free(expected[p][c][i])) begin
            bench_log::mismatch(cycle, $sformatf("partition %0d channel %0d record %016h of the window of cycle %0d: energy %0d, neither %0d with the old gain nor %0d with the new",
                                                p, c, r, start[p][c][i], r[49:32], expected[p][c][i][49:32], other[p][c][i][49:32]));
            found = i;
            break;
          end
      if (found < 0) begin
        if (tolerated(r[31:0])) begin
          extra[p]++;
          return;
        end
        if (expected[p][c].size() > 0)
          bench_log::mismatch(cycle, $sformatf("partition %0d channel %0d record: expected %016h or later, seen %016h",
                                              p, c, expected[p][c][0], r));
        else
          bench_log::mismatch(cycle, $sformatf("partition %0d channel %0d record: none expected, seen %016h", p, c, r));
        return;
      end
      skipped[p] += found;
      for (int i = 0; i < found; i++)
        note_lost(p, c, i);
      for (int i = 0; i <= found; i++) begin
        void'(expected[p][c].pop_front());
        void'(other[p][c].pop_front());
        void'(start[p][c].pop_front());
      end
      seen[p]++;
      if (log_enable)
        log.push_back(r);
    endfunction

    static function logic [63:0] energy_free(logic [63:0] r);
      r[56] = 1'b0;
      r[49:32] = '0;
      return r;
    endfunction

    // The record must carry the gain that the lanes of its window carried
    function void check_gain(longint cycle, int p, int c, int i, logic [63:0] r);
      longint key;
      bit [1:0] chosen;
      key = window_key(start[p][c][i], p * CHANNELS_PER_PARTITION + c);
      chosen = r === expected[p][c][i] ? 2'b01 : 2'b10;
      if (lane_choice.exists(key) && (lane_choice[key] & chosen) == 2'b00)
        bench_log::mismatch(cycle, $sformatf("partition %0d channel %0d record %016h of the window of cycle %0d: energy with the %s gain, its lanes with the other",
                                            p, c, r, start[p][c][i], chosen[0] ? "old" : "new"));
    endfunction

    function int outstanding(int p);
      int n;
      n = 0;
      for (int c = 0; c < CHANNELS_PER_PARTITION; c++)
        n += expected[p][c].size();
      return n;
    endfunction
  endclass

  // Readout stream parser and window scoreboard
  class readout_board;
    record_board records;
    window_expect windows[$];
    int words_left;
    int word_index;
    bit window_packet;
    int hit_partition;
    window_expect current;
    logic [1:0] status[PARTITIONS];
    int window_packets;
    int hit_packets;
    bit verbose;
    int partition_ok[PARTITIONS];
    int partition_either;

    function new(record_board records);
      this.records = records;
      verbose = 0;
      window_packet = 0;
      hit_partition = 0;
      word_index = 0;
      current = null;
      reset();
      window_packets = 0;
      hit_packets = 0;
      partition_either = 0;
      for (int p = 0; p < PARTITIONS; p++)
        partition_ok[p] = 0;
    endfunction

    // Core reset ends any packet and every outstanding window
    function void reset();
      words_left = 0;
      windows.delete();
    endfunction

    function bit idle();
      return words_left == 0 && windows.size() == 0;
    endfunction

    function void word(longint cycle, logic [63:0] data, logic last);
      if (words_left == 0)
        header(cycle, data, last);
      else if (window_packet)
        window_word(cycle, data, last);
      else
        hit_word(cycle, data, last);
    endfunction

    function void header(longint cycle, logic [63:0] data, logic last);
      if (last !== 1'b0)
        bench_log::mismatch(cycle, $sformatf("tlast on packet header %016h", data));
      if (data[63:60] === PACKET_WINDOW) begin
        window_packet = 1;
        words_left = 1 + PARTITIONS * WINDOW_WORDS - 1;
        word_index = 1;
        window_packets++;
        if (data[51:48] !== 4'h0)
          bench_log::mismatch(cycle, $sformatf("window header bits 51:48 not zero: %016h", data));
        if (windows.size() == 0) begin
          bench_log::mismatch(cycle, $sformatf("window packet %016h without an accept", data));
          current = null;
          return;
        end
        current = windows.pop_front();
        if (data[47:0] !== current.accept_time)
          bench_log::mismatch(cycle, $sformatf("window header T: expected %012h, seen %012h",
                                              current.accept_time, data[47:0]));
        if (verbose)
          $display("[%0d] window T=%0d accepted in cycle %0d: statuses %0d %0d %0d %0d, allowed %04b %04b %04b %04b",
                   cycle, current.accept_time, current.accept_cycle, data[53:52], data[55:54], data[57:56], data[59:58],
                   current.allowed[0], current.allowed[1], current.allowed[2], current.allowed[3]);
        for (int p = 0; p < PARTITIONS; p++) begin
          status[p] = data[52 + 2 * p +: 2];
          if ($isunknown(status[p]) || !current.allowed[p][status[p]])
            bench_log::mismatch(cycle, $sformatf("window T=%0d (accept cycle %0d) partition %0d status: allowed %04b, seen %0d",
                                                current.accept_time, current.accept_cycle, p,
                                                current.allowed[p], status[p]));
          if (status[p] == WINDOW_OK)
            partition_ok[p]++;
          if ($countones(current.allowed[p]) > 1)
            partition_either++;
        end
      end else if (data[63:60] === PACKET_HITS) begin
        window_packet = 0;
        hit_partition = data[57:56];
        words_left = data[55:48];
        hit_packets++;
        if (data[59:58] !== 2'b00 || data[47:0] !== '0)
          bench_log::mismatch(cycle, $sformatf("hit packet header with stray bits: %016h", data));
        if (words_left < 1 || words_left > HIT_PACKET_RECORDS) begin
          bench_log::mismatch(cycle, $sformatf("hit packet header count %0d", words_left));
          words_left = 0;
        end
      end else
        bench_log::mismatch(cycle, $sformatf("readout word %016h where a packet header was due", data));
    endfunction

    function void window_word(longint cycle, logic [63:0] data, logic last);
      int p;
      int j;
      logic [63:0] expect_word;
      p = (word_index - 1) / WINDOW_WORDS;
      j = (word_index - 1) % WINDOW_WORDS;
      if (current != null) begin
        if (status[p] == WINDOW_OK && current.data_known[p])
          expect_word = current.data[p][j];
        else
          expect_word = '0;
        if (data !== expect_word)
          bench_log::mismatch(cycle, $sformatf("window T=%0d partition %0d word %0d (status %0d): expected %016h, seen %016h",
                                              current.accept_time, p, j, status[p], expect_word, data));
      end
      words_left--;
      word_index++;
      if (last !== (words_left == 0))
        bench_log::mismatch(cycle, $sformatf("tlast %b on window word %0d", last, word_index - 1));
    endfunction

    function void hit_word(longint cycle, logic [63:0] data, logic last);
      records.check(cycle, hit_partition, data);
      words_left--;
      if (last !== (words_left == 0))
        bench_log::mismatch(cycle, $sformatf("tlast %b on hit record with %0d left", last, words_left));
    endfunction
  endclass

endpackage
