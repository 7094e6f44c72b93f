// Revision field tie cells

module revision_ties #(
  parameter logic [7:0] VALUE = 8'h20
) (
  output logic [7:0] value
);

  // Take each bit from a tie cell of its own, so that a change in metal alone can move the
  // bit's wire from one output pin to the other
  for (genvar i = 0; i < 8; i++) begin : u_bit
    logic hi;
    logic lo;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (hi),
      .LO (lo)
    );

    assign value[i] = VALUE[i] ? hi : lo;
  end

endmodule
