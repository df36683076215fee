// Roach-TSC package

package tsc_pkg;

  // taps per branch FIR
  localparam int TAPS = 4;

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
  // exactly for every TAPS.
  function automatic logic signed [COEF_W-1:0] nominal_coef(int branch, int tap);
    int table3 [4][3];
    int table4 [4][4];
    int table5 [4][5];
    table3 = '{'{0, 256, 0}, '{-128, 0, 128}, '{128, -256, 128}, '{0, 0, 0}};
    table4 = '{'{0, 256, 0, 0}, '{-85, -128, 256, -43}, '{128, -256, 128, 0}, '{-43, 128, -128, 43}};
    table5 = '{'{0, 0, 256, 0, 0}, '{0, -85, -128, 256, -43}, '{0, 128, -256, 128, 0}, '{0, -43, 128, -128, 43}};
    if (TAPS == 3) return COEF_W'(table3[branch][tap]);
    if (TAPS == 5) return COEF_W'(table5[branch][tap]);
    return COEF_W'(table4[branch][tap]);
  endfunction

endpackage
