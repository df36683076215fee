// Roach-TSC package

package tsc_pkg;

  // taps per branch FIR
  localparam int TAPS = 5;

  // lanes, sample and configuration widths
  localparam int LANES = 16;
  localparam int SAMPLE_W = 12;
  localparam int COEF_W = 10;
  localparam int DELAY_W = 10;

  // centre tap of the nominal set
  localparam int CENTRE = (TAPS - 1) / 2;

  // configuration address of the delay shadow
  localparam logic [4:0] DELAY_ADDRESS = 5'd31;

  // Nominal coefficient sets, h[j][i] scaled by 256. Each is the Lagrange
  // interpolator around tap CENTRE, so a delay word of 0 returns x(n - CENTRE)
  // exactly for every TAPS. Entries not listed are zero.
  function automatic logic signed [COEF_W-1:0] nominal_coef(int branch, int tap);
    int value;
    value = 0;
    if (TAPS == 3) begin
      case (8 * branch + tap)
        1: value = 256;
        8: value = -128;
        10: value = 128;
        16: value = 128;
        17: value = -256;
        18: value = 128;
        default: value = 0;
      endcase
    end
    if (TAPS == 4) begin
      case (8 * branch + tap)
        1: value = 256;
        8: value = -85;
        9: value = -128;
        10: value = 256;
        11: value = -43;
        16: value = 128;
        17: value = -256;
        18: value = 128;
        24: value = -43;
        25: value = 128;
        26: value = -128;
        27: value = 43;
        default: value = 0;
      endcase
    end
    if (TAPS == 5) begin
      case (8 * branch + tap)
        2: value = 256;
        9: value = -85;
        10: value = -128;
        11: value = 256;
        12: value = -43;
        17: value = 128;
        18: value = -256;
        19: value = 128;
        25: value = -43;
        26: value = 128;
        27: value = -128;
        28: value = 43;
        default: value = 0;
      endcase
    end
    return COEF_W'(value);
  endfunction

endpackage
