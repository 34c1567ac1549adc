// The xprop testbench with rst_n never asserted. The core's registers keep
// their initial X, so rpt_tvalid must be reported unknown while the ring is
// still in reset.
module xprop_no_core_reset;

  bpa_xprop_tb #(.CORE_RESET_EDGES(0)) bench ();

endmodule
