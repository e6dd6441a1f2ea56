// Pass-through event bus with three register stages on the bus clock.
module sfe_event_bus (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic [71:0] evt_in,
  output logic [71:0] evt_out
);

  logic [71:0] entry_q;  // at the west pins
  logic [71:0] mid_q;    // at the die centre
  logic [71:0] exit_q;   // at the east pins

  // STAGES
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      entry_q <= '0;
      mid_q <= '0;
      exit_q <= '0;
    end else begin
      entry_q <= evt_in;
      mid_q <= entry_q;
      exit_q <= mid_q;
    end
  end

  assign evt_out = exit_q;

endmodule
