// ----------------------------------------------------------------------------
// fourstate_no_cfg_reset.sv : reset bench with cfg_rst_n never asserted
// ----------------------------------------------------------------------------
// Proves that the four-state reset check fails when the AXI outputs stay X.
module fourstate_no_cfg_reset;

  fourstate_tb #(.ASSERT_CFG_RESET(1'b0)) bench ();

endmodule
