// Behavioural models of the three SRAM macros, with a hook that lets the testbench invert one stored word.
`ifndef SRAM_FAULT_MODELS
`define SRAM_FAULT_MODELS

`timescale 1ns/1ps

package sram_fault;

  // GEOMETRIES
  localparam int REFERENCE = 0;   // 512x16, u_ref0 to u_ref7
  localparam int GRAM = 1;        // 64x64, u_gram_a0, u_gram_a1, u_gram_b0, u_gram_b1
  localparam int SPECTRUM = 2;    // 256x16, u_spec0 and u_spec1

  // REQUEST
  // Each new request number inverts the pattern bits of one word in every
  // selected macro of its geometry, at that macro's next clock edge and ahead
  // of the access at the edge. flips counts the words inverted.
  int unsigned request_number [3] = '{0, 0, 0};
  logic [7:0]  request_macros [3] = '{8'h00, 8'h00, 8'h00};
  int unsigned request_address [3] = '{0, 0, 0};
  logic [63:0] request_pattern [3] = '{64'h0, 64'h0, 64'h0};
  int unsigned flips [3] = '{0, 0, 0};

endpackage

module sram_fault_core #(
  parameter int WORDS = 512,
  parameter int WIDTH = 16,
  parameter int ADDR_WIDTH = 9,
  parameter int GEOMETRY = 0
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [WIDTH-1:0]      A_DIN,
  input  logic                  A_DLY,
  output logic [WIDTH-1:0]      A_DOUT,
  input  logic [WIDTH-1:0]      A_BM,
  input  logic                  A_BIST_CLK,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]      A_BIST_DIN,
  input  logic [WIDTH-1:0]      A_BIST_BM
);

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] dout_q;
  int               macro_index = -1;
  int unsigned      served = 0;

  // MACRO NUMBER
  // The wrapper instance (u_ref3 and so on) stands ahead of u_macro. A flat
  // netlist keeps it inside an escaped name with a prefix of its own, so
  // escapes are dropped and the wrapper is matched by its end.
  function automatic bit ends_with(input string text, input string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic int number_of(input string path);
    string clean;
    string element;
    string wrapper;
    clean = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") clean = {clean, path.substr(i, i)};
    element = "";
    wrapper = "";
    for (int i = 0; i <= clean.len(); i++) begin
      if (i == clean.len() || clean[i] == ".") begin
        if (element == "u_macro") break;
        wrapper = element;
        element = "";
      end else begin
        element = {element, clean.substr(i, i)};
      end
    end
    case (GEOMETRY)
      sram_fault::REFERENCE:
        for (int m = 0; m < 8; m++)
          if (ends_with(wrapper, $sformatf("_ref%0d", m))) return m;
      sram_fault::GRAM: begin
        if (ends_with(wrapper, "_gram_a0")) return 0;
        if (ends_with(wrapper, "_gram_a1")) return 1;
        if (ends_with(wrapper, "_gram_b0")) return 2;
        if (ends_with(wrapper, "_gram_b1")) return 3;
      end
      default:
        for (int m = 0; m < 2; m++)
          if (ends_with(wrapper, $sformatf("_spec%0d", m))) return m;
    endcase
    return -1;
  endfunction

  initial macro_index = number_of($sformatf("%m"));

  // PORT SELECT
  // As in the kit model, A_BIST_EN selects every input including the clock.
  logic                  clock;
  logic                  men;
  logic                  wen;
  logic                  ren;
  logic [ADDR_WIDTH-1:0] address;
  logic [WIDTH-1:0]      din;
  logic [WIDTH-1:0]      mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // ACCESS
  // A write with REN also set drives the written word out, as the kit model does.
  always @(posedge clock) begin
    if (sram_fault::request_number[GEOMETRY] != served) begin
      served = sram_fault::request_number[GEOMETRY];
      if (macro_index >= 0 && sram_fault::request_macros[GEOMETRY][macro_index]) begin
        memory[sram_fault::request_address[GEOMETRY]] ^= sram_fault::request_pattern[GEOMETRY][WIDTH-1:0];
        sram_fault::flips[GEOMETRY]++;
      end
    end
    if (men && wen) begin
      memory[address] = (memory[address] & ~mask) | (din & mask);
      if (ren) dout_q <= memory[address];
    end else if (men && ren) begin
      dout_q <= memory[address];
    end
  end

  assign A_DOUT = dout_q;

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  sram_fault_core #(
    .WORDS(512),
    .WIDTH(16),
    .ADDR_WIDTH(9),
    .GEOMETRY(sram_fault::REFERENCE)
  ) u_core (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_fault_core #(
    .WORDS(64),
    .WIDTH(64),
    .ADDR_WIDTH(6),
    .GEOMETRY(sram_fault::GRAM)
  ) u_core (.*);

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  sram_fault_core #(
    .WORDS(256),
    .WIDTH(16),
    .ADDR_WIDTH(8),
    .GEOMETRY(sram_fault::SPECTRUM)
  ) u_core (.*);

endmodule

`endif
