// Joint constellation points of the current segment.
module mud_hypothesis_gen (
  input  logic             clk,
  input  logic             load,
  input  logic [63:0]      estimate0,
  input  logic [63:0]      estimate1,
  output logic [7:0][14:0] point      // A2, slot {minus, user 1 v, user 0 v}
);

  logic signed [14:0] u0;
  logic signed [14:0] v0;
  logic signed [14:0] u1;
  logic signed [14:0] v1;

  // ESTIMATE FIELDS
  // u and v never leave 14 bits, so the upper bits of each field are not read.
  assign u0 = 15'($signed(estimate0[13:0]));
  assign v0 = 15'($signed(estimate0[29:16]));
  assign u1 = 15'($signed(estimate1[13:0]));
  assign v1 = 15'($signed(estimate1[29:16]));

  // POINT SLOTS
  // Every joint point, I or Q, equals one slot or its negative, and the lanes
  // take the sign into their own difference. Eight registers therefore serve all
  // sixteen hypotheses in both phases.
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    localparam bit USER0_V = (slot % 2) == 1;
    localparam bit USER1_V = ((slot / 2) % 2) == 1;
    localparam bit MINUS = slot >= 4;

    logic signed [14:0] user0_term;
    logic signed [14:0] user1_term;
    logic signed [14:0] sum;

    assign user0_term = USER0_V ? v0 : u0;
    assign user1_term = USER1_V ? v1 : u1;

    if (MINUS) begin : g_difference
      assign sum = user0_term - user1_term;
    end else begin : g_sum
      assign sum = user0_term + user1_term;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        point[slot] <= sum;
      end
    end
  end

endmodule
