// Konstanz-PDAF sizes

package pdaf_pkg;

  // Shifts of a tile, set from the first full synthesis
  localparam int NSHIFT = 40;

endpackage
