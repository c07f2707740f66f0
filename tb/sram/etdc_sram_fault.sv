// =============================================================================
// etdc_sram_fault.sv    Fault selection for the SRAM models
// =============================================================================

`timescale 1ns/1ps

// The testbench selects one fault at a time here. A macro takes it when its
// number matches: 4k+b for bank b of partition k and 16+i for FIFO SRAM i,
// which fail bit 4+number of the MBIST data register reports.
package etdc_sram_fault;

  typedef enum int {
    NONE,
    STUCK_AT_1,
    COUPLING
  } fault_t;

  fault_t kind  = NONE;
  int     macro = -1;

  // Stuck cell, and the coupled pair: a write that raises the aggressor
  // bit also sets the victim bit.
  localparam int STUCK_ADDRESS     = 90;
  localparam int STUCK_BIT         = 17;
  localparam int AGGRESSOR_ADDRESS = 33;
  localparam int VICTIM_ADDRESS    = 196;
  localparam int COUPLED_BIT       = 30;

endpackage
