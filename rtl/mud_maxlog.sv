// Max-log min trees and extrinsic LLRs of one joint symbol.
module mud_maxlog #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  a6_valid,
  input  logic                  a6_phase,
  input  logic [8:0]            a6_index,
  input  logic                  a6_last,
  input  logic [23:0]           a6_apriori,   // {LA3, LA2, LA1, LA0}
  input  logic [LANES-1:0][8:0] cost,         // A6, signed
  output logic                  x_valid,
  output logic [8:0]            x_index,
  output logic [11:0]           x_word0,
  output logic [11:0]           x_word1,
  output logic                  x_last
);

  function automatic logic [8:0] lower(input logic [8:0] left, input logic [8:0] right);
    return ($signed(left) < $signed(right)) ? left : right;
  endfunction

  function automatic logic [5:0] saturated(input logic [9:0] value);
    if ($signed(value) > 10'sd31) begin
      return 6'd31;
    end
    if ($signed(value) < -10'sd31) begin
      return 6'h21;
    end
    return value[5:0];
  endfunction

  // M1 - M0 - LA of one bit, before saturation
  function automatic logic [9:0] excess(input logic [8:0] one_min, input logic [8:0] zero_min, input logic [5:0] apriori);
    return 10'($signed(one_min)) - 10'($signed(zero_min)) - 10'($signed(apriori));
  endfunction

  logic            a7_valid;
  logic            a8_valid;
  logic [8:0]      a7_index;
  logic [8:0]      a8_index;
  logic            a7_last;
  logic            a8_last;
  logic [23:0]     a7_apriori;
  logic [3:0][9:0] unsaturated;

  // TOKEN
  always_ff @(posedge clk) begin
    a7_index <= a6_index;
    a7_last <= a6_last;
    a7_apriori <= a6_apriori;
    a8_index <= a7_index;
    a8_last <= a7_last;
  end

  if (LANES == 16) begin : g_single

    // QUARTER MINIMA
    // Each quarter fixes two bits and spans the other two.
    logic [3:0][8:0] low_pair_min;   // A7, over bits 3 and 2 for each value of bits 1 and 0
    logic [3:0][8:0] high_pair_min;  // A7, over bits 1 and 0 for each value of bits 3 and 2

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a7_valid <= 1'b0;
        a8_valid <= 1'b0;
      end else begin
        a7_valid <= a6_valid;
        a8_valid <= a7_valid;
      end
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_quarter
      always_ff @(posedge clk) begin
        low_pair_min[pair] <= lower(lower(cost[pair], cost[pair + 4]), lower(cost[pair + 8], cost[pair + 12]));
        high_pair_min[pair] <= lower(lower(cost[4 * pair], cost[4 * pair + 1]), lower(cost[4 * pair + 2], cost[4 * pair + 3]));
      end
    end

    // HALF MINIMA AND DIFFERENCE
    // The last min level and both subtractions share A8, so only the four
    // differences are registered and the a priori LLRs stop at A7.
    always_ff @(posedge clk) begin
      unsaturated[0] <= excess(lower(low_pair_min[1], low_pair_min[3]), lower(low_pair_min[0], low_pair_min[2]), a7_apriori[5:0]);
      unsaturated[1] <= excess(lower(low_pair_min[2], low_pair_min[3]), lower(low_pair_min[0], low_pair_min[1]), a7_apriori[11:6]);
      unsaturated[2] <= excess(lower(high_pair_min[1], high_pair_min[3]), lower(high_pair_min[0], high_pair_min[2]), a7_apriori[17:12]);
      unsaturated[3] <= excess(lower(high_pair_min[2], high_pair_min[3]), lower(high_pair_min[0], high_pair_min[1]), a7_apriori[23:18]);
    end

  end else begin : g_two_phase

    // PHASE MINIMA
    // Lane j holds hypothesis j in phase 0 and j + 8 in phase 1, so bit 3 is the phase.
    logic            a7_phase;
    logic [3:0][8:0] pair_min;       // A7, over bit 2 for each value of bits 1 and 0
    logic [1:0][8:0] quad_min;       // A7, over bits 1 and 0 for each value of bit 2
    logic [5:0][8:0] phase_min;
    logic [8:0]      phase_all_min;
    logic [23:0]     a8_apriori;

    // half_min[2 i + b] is the smallest cost of the hypotheses whose bit i is b
    logic [7:0][8:0] half_min;       // A8

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a7_valid <= 1'b0;
        a8_valid <= 1'b0;
      end else begin
        a7_valid <= a6_valid;
        a8_valid <= a7_valid & a7_phase;
      end
    end

    always_ff @(posedge clk) begin
      a7_phase <= a6_phase;
      a8_apriori <= a7_apriori;
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      always_ff @(posedge clk) begin
        pair_min[pair] <= lower(cost[pair], cost[pair + 4]);
      end
    end

    for (genvar quad = 0; quad < 2; quad++) begin : g_quad
      always_ff @(posedge clk) begin
        quad_min[quad] <= lower(lower(cost[4 * quad], cost[4 * quad + 1]), lower(cost[4 * quad + 2], cost[4 * quad + 3]));
      end
    end

    assign phase_min[0] = lower(pair_min[0], pair_min[2]);
    assign phase_min[1] = lower(pair_min[1], pair_min[3]);
    assign phase_min[2] = lower(pair_min[0], pair_min[1]);
    assign phase_min[3] = lower(pair_min[2], pair_min[3]);
    assign phase_min[4] = quad_min[0];
    assign phase_min[5] = quad_min[1];
    assign phase_all_min = lower(quad_min[0], quad_min[1]);

    // ACCUMULATION OVER PHASES
    // Phase 0 loads the bit 0 to 2 minima and phase 1 folds its own into them.
    // Bit 3 takes the whole of each phase, 0 from phase 0 and 1 from phase 1.
    for (genvar half = 0; half < 6; half++) begin : g_accumulate
      always_ff @(posedge clk) begin
        if (a7_valid && !a7_phase) begin
          half_min[half] <= phase_min[half];
        end else if (a7_valid) begin
          half_min[half] <= lower(half_min[half], phase_min[half]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (a7_valid && !a7_phase) begin
        half_min[6] <= phase_all_min;
      end
      if (a7_valid && a7_phase) begin
        half_min[7] <= phase_all_min;
      end
    end

    // DIFFERENCE
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_difference
      assign unsaturated[bit_index] = excess(half_min[2 * bit_index + 1], half_min[2 * bit_index], a8_apriori[6 * bit_index +: 6]);
    end

  end

  // EXTRINSIC LLRS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= a8_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_index <= a8_index;
    x_last <= a8_last;
    x_word0 <= {saturated(unsaturated[1]), saturated(unsaturated[0])};
    x_word1 <= {saturated(unsaturated[3]), saturated(unsaturated[2])};
  end

endmodule
