// Metric lane: squared distance of the sample to one joint point, scaled and biased.
module mud_lane #(
  parameter bit ADD_POINT_I = 1'b0,  // the hypothesis point is the negated slot
  parameter bit ADD_POINT_Q = 1'b0
) (
  input  logic        clk,
  input  logic [2:0]  shift,
  input  logic [3:0]  gain,
  input  logic [11:0] sample_i,      // A2
  input  logic [11:0] sample_q,
  input  logic [14:0] point_i,       // A2
  input  logic [14:0] point_q,
  input  logic [7:0]  apriori_term,  // formed from A5
  output logic [8:0]  cost           // A6
);

  localparam bit [1:0] ADD_POINT = {ADD_POINT_Q, ADD_POINT_I};

  logic [1:0][11:0] sample;
  logic [1:0][14:0] point;
  logic [1:0][10:0] square;          // A4

  assign sample = {sample_q, sample_i};
  assign point = {point_q, point_i};

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [15:0] twice_sample;
    logic signed [15:0] point_wide;
    logic signed [15:0] difference;
    logic               negative;
    logic [8:0]         by_four;
    logic [6:0]         by_two;
    logic [5:0]         window;
    logic [13:6]        above_set;   // some bit at this position or higher is set
    logic [13:6]        above_clear; // some bit at this position or higher is clear
    logic [5:0]         a3_window;
    logic               a3_negative;
    logic               a3_overflow;
    logic [6:0]         rounded;
    logic [5:0]         magnitude;

    // DIFFERENCE
    assign twice_sample = {{3{sample[axis][11]}}, sample[axis], 1'b0};
    assign point_wide = {point[axis][14], point[axis]};

    if (ADD_POINT[axis]) begin : g_add
      assign difference = twice_sample + point_wide;
    end else begin : g_subtract
      assign difference = twice_sample - point_wide;
    end

    // SHIFT
    // The shift floors, so a negative difference has the one's complement of the
    // shifted value plus one as its magnitude. The complement commutes with the
    // bit selection, so the difference is shifted as it stands, and the complement,
    // the plus one and the saturation follow the A3 register. Only the six bits
    // that reach the square are shifted. The bits above them overflow when any is
    // set in a positive difference or clear in a negative one.
    assign negative = difference[15];
    assign by_four = shift[2] ? difference[12:4] : difference[8:0];
    assign by_two = shift[1] ? by_four[8:2] : by_four[6:0];
    assign window = shift[0] ? by_two[6:1] : by_two[5:0];

    assign above_set[13] = difference[14] | difference[13];
    assign above_clear[13] = ~(difference[14] & difference[13]);

    for (genvar position = 12; position >= 6; position--) begin : g_above
      assign above_set[position] = above_set[position + 1] | difference[position];
      assign above_clear[position] = above_clear[position + 1] | ~difference[position];
    end

    always_ff @(posedge clk) begin
      a3_window <= window;
      a3_negative <= negative;
      a3_overflow <= negative ? above_clear[6 + shift] : above_set[6 + shift];
    end

    // SATURATE
    // The plus one can carry to 64, which saturates like any larger value.
    assign rounded = {1'b0, a3_window ^ {6{a3_negative}}} + {6'd0, a3_negative};
    assign magnitude = (a3_overflow || rounded[6]) ? 6'd63 : rounded[5:0];

    // FOLDED SQUARE
    // Each diagonal term x[i] shares its column with x[i-1] x[i], and the two are
    // recoded into x[i] & ~x[i-1] in that column and x[i] & x[i-1] one column up.
    // Magnitudes from 46 give 2047, which caps the metric as any larger square
    // would, so bit 11 is never formed.
    logic [10:0] row_diagonal;
    logic [10:0] row_outer;
    logic [10:0] row_inner;
    logic        square_full;

    assign row_diagonal = {
      magnitude[5] & ~magnitude[4],
      magnitude[4] & magnitude[3],
      magnitude[4] & ~magnitude[3],
      magnitude[3] & magnitude[2],
      magnitude[3] & ~magnitude[2],
      magnitude[2] & magnitude[1],
      magnitude[2] & ~magnitude[1],
      magnitude[1] & magnitude[0],
      magnitude[1] & ~magnitude[0],
      1'b0,
      magnitude[0]
    };

    assign row_outer = {
      1'b0,
      magnitude[3] & magnitude[5],
      magnitude[2] & magnitude[5],
      magnitude[1] & magnitude[5],
      magnitude[0] & magnitude[5],
      magnitude[0] & magnitude[4],
      magnitude[0] & magnitude[3],
      magnitude[0] & magnitude[2],
      3'b000
    };

    assign row_inner = {
      3'b000,
      magnitude[2] & magnitude[4],
      magnitude[1] & magnitude[4],
      magnitude[1] & magnitude[3],
      5'b00000
    };

    assign square_full = magnitude[5] & (magnitude[4] | (magnitude[3] & magnitude[2] & magnitude[1]));

    always_ff @(posedge clk) begin
      if (square_full) begin
        square[axis] <= 11'h7ff;
      end else begin
        square[axis] <= row_diagonal + row_outer + row_inner;
      end
    end
  end

  // CLAMPED SUM
  // Any sum from 2047 scales to 127 for every gain from 1, so the sum is held
  // there and the product fits 15 bits.
  logic [11:0] total;
  logic [10:0] bounded;              // A5

  assign total = {1'b0, square[0]} + {1'b0, square[1]};

  always_ff @(posedge clk) begin
    bounded <= total[10:0] | {11{total[11]}};
  end

  // SCALE, CAP AND BIAS
  logic [14:0] product;
  logic [6:0]  metric;

  assign product = 15'(bounded & {11{gain[0]}})
                 + 15'({bounded, 1'b0} & {12{gain[1]}})
                 + 15'({bounded, 2'b00} & {13{gain[2]}})
                 + 15'({bounded, 3'b000} & {14{gain[3]}});
  assign metric = (|product[14:11]) ? 7'd127 : product[10:4];

  always_ff @(posedge clk) begin
    cost <= 9'(metric) + 9'($signed(apriori_term));
  end

endmodule
