// Partition sizing

package dpd_pkg;

  // Memory taps of every partition; the top derives its macro count from this value
  parameter int DPD_NUM_TAPS = 2;

  parameter int DPD_NUM_MACROS = 2 * DPD_NUM_TAPS + 1;

  parameter int DPD_NUM_CHAINS = 8;

endpackage
