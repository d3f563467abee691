// Burst descriptor check and segment count, one quotient bit a cycle.
module mud_burst_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [9:0] length,
  input  logic [1:0] pilot_code,
  input  logic [8:0] data_len,
  output logic       done,
  output logic [1:0] result,
  output logic [6:0] segments,
  output logic [9:0] symbols
);

  localparam logic [1:0] RESULT_ACCEPTED = 2'd0;
  localparam logic [1:0] RESULT_BAD_GEOMETRY = 2'd1;
  localparam logic [1:0] RESULT_NOT_WHOLE = 2'd2;
  localparam logic [1:0] RESULT_TOO_LONG = 2'd3;

  // GEOMETRY
  logic [3:0]  pilots;
  logic [9:0]  period;
  logic        too_long_now;
  logic        bad_geometry_now;

  assign pilots = 4'd2 << pilot_code;
  assign period = {1'b0, data_len} + {6'd0, pilots};
  assign too_long_now = (length > 10'd512);
  assign bad_geometry_now = (pilot_code == 2'd3) | (data_len == 9'd0) | (period < 10'd8);

  // DIVISION
  // A burst that can pass has a quotient of at most seven bits (512 / 8), and the divisor
  // starts six places up. A longer quotient only comes from a rejected burst.
  logic        dividing;
  logic        finishing;
  logic [2:0]  step;
  logic [15:0] divisor;
  logic [9:0]  remainder;
  logic [6:0]  quotient;
  logic        too_long;
  logic        bad_geometry;
  logic [16:0] trial;
  logic        fits;

  assign trial = {7'd0, remainder} - {1'b0, divisor};
  assign fits = ~trial[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finishing;
      finishing <= dividing & (step == 3'd0);
      if (start) begin
        dividing <= 1'b1;
      end else if (step == 3'd0) begin
        dividing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 3'd6;
      divisor <= {period, 6'd0};
      remainder <= length;
      quotient <= 7'd0;
      too_long <= too_long_now;
      bad_geometry <= bad_geometry_now;
    end else if (dividing) begin
      step <= step - 3'd1;
      divisor <= {1'b0, divisor[15:1]};
      quotient <= {quotient[5:0], fits};
      if (fits) begin
        remainder <= trial[9:0];
      end
    end
  end

  // RESULT
  logic [9:0] pilot_symbols;

  assign pilot_symbols = {3'd0, quotient} << (pilot_code + 2'd1);

  always_ff @(posedge clk) begin
    if (finishing) begin
      segments <= quotient;
      symbols <= length - pilot_symbols;
      if (too_long) begin
        result <= RESULT_TOO_LONG;
      end else if (bad_geometry) begin
        result <= RESULT_BAD_GEOMETRY;
      end else if (remainder != 10'd0) begin
        result <= RESULT_NOT_WHOLE;
      end else begin
        result <= RESULT_ACCEPTED;
      end
    end
  end

endmodule
