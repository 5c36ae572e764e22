// behavioural stand-ins for the kit cells that the RTL instantiates, for the project's own simulations;
// sign-off and gate-level runs use the kit's models instead

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule

module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
