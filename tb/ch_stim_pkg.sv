// ===========================================================================
// ch_stim_pkg.sv : transmitter signals and random numbers for benches
// ===========================================================================

package ch_stim_pkg;

  import ch_model_pkg::*;

  localparam real TWO_PI = 6.283185307179586;

  // =========================================================================
  // Random numbers
  // =========================================================================

  class xorshift;
    logic [63:0] value;

    function new(logic [63:0] seed);
      value = (seed == 0) ? 64'h9E37_79B9_7F4A_7C15 : seed;
    endfunction

    function logic [31:0] next();
      value = value ^ (value << 13);
      value = value ^ (value >> 7);
      value = value ^ (value << 17);
      return value[63:32];
    endfunction

    // Integer from low to high, both included
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real gauss();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 4; i++)
        sum += uniform();
      return (sum - 2.0) * 1.7320508075688772;
    endfunction
  endclass

  // =========================================================================
  // Transmitter as seen at one antenna
  // =========================================================================

  class tx_signal;
    logic [9:0] code;
    bit         chips [];
    real        amplitude;
    real        doppler;
    real        phase0;
    real        delay0;
    real        drift;

    function new(logic [9:0] code_sel, real amp, real doppler_cps, real phase_cycles,
                 real delay_samples, real drift_per_frame);
      code      = code_sel;
      amplitude = amp;
      doppler   = doppler_cps;
      phase0    = phase_cycles;
      delay0    = delay_samples;
      drift     = drift_per_frame;
      code_chips(code_sel, 1023, chips);
    endfunction

    // Code delay in samples from the window start, in frame k after a total
    // adjustment of adj_sum samples
    function real delay(int frame_index, int adj_sum);
      return delay0 + drift * frame_index - real'(adj_sum);
    endfunction

    // Carrier phase in cycles at a virtual sample time
    function real phase(longint time_index);
      return phase0 + doppler * real'(time_index);
    endfunction

    // Seed words matching the signal, with deliberate errors
    function void seed_words(longint start_time, int frame_index, int adj_sum,
                             real phase_error, real delay_error, logic [31:0] phase_int,
                             output logic [63:0] w0, output logic [63:0] w1,
                             output logic [63:0] w2);
      real         cycles;
      real         frac;
      logic [31:0] phi;
      logic [31:0] f;
      logic [47:0] p;
      real         replica;

      cycles  = phase(start_time) + phase_error;
      frac    = cycles - $floor(cycles);
      phi     = 32'(longint'(frac * 4294967296.0));
      f       = 32'(longint'($rtoi(doppler * 4294967296.0)));
      replica = delay(frame_index, adj_sum) + delay_error - real'(PROMPT);
      p       = 48'(-longint'(replica * real'(RATE_NOM)));
      w0 = {phi, f};
      w1 = {phase_int, p[47:16]};
      w2 = {32'(RATE_NOM), p[15:0], 16'd0};
    endfunction
  endclass

  // =========================================================================
  // Sample synthesis
  // =========================================================================

  function automatic logic [3:0] quantize(real value);
    int level;
    level = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (level > 7)
      level = 7;
    if (level < -8)
      level = -8;
    return 4'(level);
  endfunction

  // Sample t of a window whose first sample lies at virtual time start_time
  function automatic logic [7:0] make_sample(tx_signal sig, xorshift rng, real noise,
                                             longint start_time, int t, real delay);
    real i_val;
    real q_val;
    real offset;
    int  chip;
    real angle;
    real level;

    i_val  = noise * rng.gauss();
    q_val  = noise * rng.gauss();
    offset = real'(t) - delay;
    if ((sig != null) && (offset >= 0.0)) begin
      chip = $rtoi($floor(offset / 4.0)) % 1023;
      level = sig.chips[chip] ? -sig.amplitude : sig.amplitude;
      angle = TWO_PI * sig.phase(start_time + t);
      i_val += level * $cos(angle);
      q_val += level * $sin(angle);
    end
    return {quantize(i_val), quantize(q_val)};
  endfunction

endpackage
