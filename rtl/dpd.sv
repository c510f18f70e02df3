// Predistorter macro top level, 8 time bins.
module dpd
  import dpd_pkg::*;
(
`include "dpd_ports.svh"
);

  localparam int TIME_BINS = 8;

`include "dpd_top.svh"

endmodule
