// Shared widths of the rate-distortion quantizer.
package rdoq_pkg;

  localparam int COEF_W = 18;     // two's complement coefficient
  localparam int LEVEL_W = 14;    // level magnitude
  localparam int CDF_W = 15;      // one CDF value
  localparam int COUNT_W = 6;     // adaptation counter
  localparam int COST_W = 48;     // RD cost
  localparam int LAMBDA_W = 24;
  localparam int RATE_W = 17;     // rate of one coefficient, 1/512 bit
  localparam int SIZE_W = 3;

endpackage
