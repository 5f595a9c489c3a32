// Simulation model settings

// The testbench may change these while it runs. The models set their own flags, which
// stay at 0 in gate-level simulation, where the kit cells carry no delay.
package rxdfe_sim_pkg;
  int          delay_ps = 1800;
  int          window_ps = 300;
  int unsigned seed = 32'h2545_f491;
  bit          delay_model = 1'b0;
  bit          sync_model = 1'b0;
endpackage
