module four_state_no_core_reset;

  // The core reset pin is held high from time zero, so no core register is
  // ever reset and the synchronizer releases a reset that never came.
  initial begin
    force four_state_tb.core_rst_n = 1'b1;
  end

endmodule
