// Trigger aligner constants and types
package trigger_aligner_pkg;

  // Filter size
  localparam int TAPS = 6;
  localparam int CENTER = (TAPS - 1) / 2;
  localparam int COEF_BITS = 10;
  localparam int HALF_SET_BITS = 4 * TAPS * COEF_BITS;
  localparam int SET_BITS = 2 * HALF_SET_BITS;

  // Delay range in samples
  localparam int DELAY_MIN = 33;
  localparam int DELAY_MAX = 32703;
  localparam int DELAY_RESET = 1024;
  localparam int FIXED_LATENCY = 64;

  // Scan chains on the ports
  localparam int SCAN_CHAINS = 10;

  typedef struct packed {
    logic inhibit;
    logic [15:0] holdoff;
    logic track_enable;
    logic falling;
    logic signed [7:0] level;
    logic [7:0] hysteresis;
    logic [14:0] manual_delay;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    inhibit: 1'b0,
    holdoff: 16'd0,
    track_enable: 1'b0,
    falling: 1'b0,
    level: 8'sd0,
    hysteresis: 8'd16,
    manual_delay: 15'(DELAY_RESET)
  };

  typedef struct packed {
    logic [2:0] lane;
    logic [47:0] index;
    logic [7:0] fraction;
    logic signed [8:0] slope;
  } event_t;

  typedef struct packed {
    logic synced;
    logic locked;
    logic tracking;
    logic [14:0] delay;
    logic [14:0] accepted_latency;
    logic [5:0] active_set;
    logic active_pass;
    logic [15:0] late_events;
    logic [14:0] overflow_events;
    logic [15:0] unreported_crossings;
    logic [14:0] rejected_tags;
  } status_t;

  // Pass-through coefficient set
  function automatic logic [SET_BITS-1:0] pass_through_set();
    logic [SET_BITS-1:0] set;
    set = '0;
    for (int lane = 0; lane < 8; lane++) begin
      set[(lane >= 4 ? HALF_SET_BITS : 0) + COEF_BITS * (TAPS * (lane % 4) + CENTER) +: COEF_BITS] = 10'sd256;
    end
    return set;
  endfunction

endpackage
