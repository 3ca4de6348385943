// Each macro's model list names this file, so it is guarded against a second
// inclusion.
`ifndef MACRO_CLOCKS_SV
`define MACRO_CLOCKS_SV

package macro_clocks;

  // rising edges at the macro clock pins, summed over instances
  longint unsigned bank_edges;
  longint unsigned file_write_edges;
  longint unsigned file_read_edges;
  longint unsigned header_edges;

endpackage

`endif
