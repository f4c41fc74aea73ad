// ============================================================================
// dpu_slice_pkg.sv : schedule latencies of the slice
// ============================================================================

package dpu_slice_pkg;

  // ---- Latencies in cycles, counted between slice input registers ---------
  // LOAD_LAT : load slot registered to the first MAC step on that sample
  // W_LAT    : sched_mac_last registered to the first write-back slot of the group
  // M_LAT    : sched_mac_last registered to slice 0's first map word at its port
  localparam int LOAD_LAT = 13;
  localparam int W_LAT    = 7;
  localparam int M_LAT    = 12;

endpackage
