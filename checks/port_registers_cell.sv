// ------------------------------------------------------------------
// port_registers_cell.sv  clock gate cell for the port register proof
// ------------------------------------------------------------------
//
// The proof reads the RTL without the kit's cell models. The gate is
// modelled as always open: it clocks only the instruction pair
// registers, which lie outside the cone of the port registers.

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
