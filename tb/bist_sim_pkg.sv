`timescale 1ns/1ps

// Settings shared by the netlist BIST testbench and its SRAM models.
package bist_sim_pkg;

  // Set by the testbench once every reset has reached its registers
  bit checking = 1'b0;

endpackage
