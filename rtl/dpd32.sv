// Predistorter macro top level, 32 time bins with 512-word table banks.
module dpd32
  import dpd_pkg::*;
(
`include "dpd_ports.svh"
);

  localparam int TIME_BINS = 32;

`include "dpd_top.svh"

endmodule
