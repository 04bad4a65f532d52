// Locked bench with the activity monitor beside it
module activity_top;

  lishui_acq_tb bench ();

  activity_monitor monitor ();

endmodule
