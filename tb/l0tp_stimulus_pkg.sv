// Tetbury-L0TP stimulus

package l0tp_stimulus_pkg;

  import l0tp_pkg::*;
  import l0tp_model_pkg::CHANNEL_SLOTS;

  localparam int PULSE_SAMPLES = 40;
  localparam int PULSE_UNIT = 1024;
  localparam int PHASE_STEPS = 32;

  // Detector pulse at whole samples, peak 1024
  class pulse_shape;
    int value[PULSE_SAMPLES + 1];
    int peak;

    // Rise over a few samples, then an exponential decay
    function new(int detector);
      real rise[4];
      real decay;
      int rise_samples;
      if (detector == 0) begin
        rise = '{0.30, 0.82, 1.0, 0.0};
        rise_samples = 3;
        decay = 0.84;
      end else begin
        rise = '{0.18, 0.55, 0.92, 1.0};
        rise_samples = 4;
        decay = 0.88;
      end
      peak = rise_samples - 1;
      for (int t = 0; t <= PULSE_SAMPLES; t++) begin
        if (t < rise_samples)
          value[t] = int'(rise[t] * PULSE_UNIT);
        else
          value[t] = int'(PULSE_UNIT * (decay ** (t - peak)));
        if (t >= PULSE_SAMPLES - 4)
          value[t] = 0;
      end
    endfunction

    // Shape table entry for the tail subtraction
    function int table_entry(int i);
      int entry;
      if (peak + i > PULSE_SAMPLES)
        return 0;
      entry = (1024 * value[peak + i]) / value[peak];
      return entry > 1023 ? 1023 : entry;
    endfunction

    // Pulse at t samples after its start, delayed by phase/32 of a sample
    function int at(longint t, int phase, int amplitude);
      longint u;
      int whole;
      int part;
      int v;
      u = t * PHASE_STEPS - phase;
      if (u < 0)
        return 0;
      whole = int'(u / PHASE_STEPS);
      part = int'(u % PHASE_STEPS);
      if (whole >= PULSE_SAMPLES)
        return 0;
      v = (value[whole] * (PHASE_STEPS - part) + value[whole + 1] * part) / PHASE_STEPS;
      return (amplitude * v) / PULSE_UNIT;
    endfunction
  endclass

  typedef struct {
    longint start;
    int amplitude;
    int phase;
  } pulse_t;

  // Samples of every channel
  class sample_source;
    pulse_shape shape[2];
    int pedestal[CHANNELS];
    int detector[CHANNELS];
    int noise[CHANNELS];
    pulse_t pulses[CHANNEL_SLOTS][$];
    int trace[CHANNEL_SLOTS][longint];

    function new();
      shape[0] = new(0);
      shape[1] = new(1);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        pedestal[ch] = 0;
        detector[ch] = 0;
        noise[ch] = 0;
      end
    endfunction

    function void add(int ch, longint start, int amplitude, int phase);
      pulse_t pulse;
      pulse.start = start;
      pulse.amplitude = amplitude;
      pulse.phase = phase;
      for (int i = pulses[ch].size() - 1; i >= 0; i--)
        if (pulses[ch][i].start <= start) begin
          pulses[ch].insert(i + 1, pulse);
          return;
        end
      pulses[ch].push_front(pulse);
    endfunction

    function void clear_pulses();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        pulses[ch].delete();
        trace[ch].delete();
      end
    endfunction

    // Exact samples of channel ch from cycle start on, in place of the
    // pedestal, noise and pulses
    function void add_trace(int ch, longint start, int values[$]);
      foreach (values[i])
        trace[ch][start + i] = values[i];
    endfunction

    function bit pending(int ch);
      return pulses[ch].size() > 0 || trace[ch].num() > 0;
    endfunction

    // Sample of channel ch in cycle n, clipped to the ADC range
    function int sample(int ch, longint n);
      int value;
      longint first;
      if (trace[ch].num() > 0) begin
        while (trace[ch].first(first) && first < n)
          trace[ch].delete(first);
        if (trace[ch].exists(n)) begin
          value = trace[ch][n];
          trace[ch].delete(n);
          return value;
        end
      end
      value = pedestal[ch];
      if (noise[ch] > 0)
        value += $urandom_range(2 * noise[ch]) - noise[ch];
      while (pulses[ch].size() > 0 && pulses[ch][0].start + PULSE_SAMPLES < n)
        void'(pulses[ch].pop_front());
      for (int i = 0; i < pulses[ch].size(); i++) begin
        if (pulses[ch][i].start > n)
          break;
        value += shape[detector[ch]].at(n - pulses[ch][i].start, pulses[ch][i].phase, pulses[ch][i].amplitude);
      end
      if (value < 0)
        value = 0;
      if (value > 4095)
        value = 4095;
      return value;
    endfunction
  endclass

endpackage
