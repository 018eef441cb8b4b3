// Coverage data written at the end of every top-level testbench

module coverage_final;

  import "DPI-C" function void coverage_write();

  final coverage_write();

endmodule

// A bind to a bench that is not in the build is ignored
bind front_bench  coverage_final coverage_final_instance ();
bind system_bench coverage_final coverage_final_instance ();
bind link_bench   coverage_final coverage_final_instance ();
bind top_bench    coverage_final coverage_final_instance ();
bind case_bench   coverage_final coverage_final_instance ();
