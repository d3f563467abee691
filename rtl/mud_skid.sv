// Two-entry skid buffer with a registered ready.
module mud_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_accept;
  logic             out_load;
  logic             skid_valid_next;

  // OCCUPANCY
  // in_ready high implies an empty skid entry, so an accepted word never meets a full skid entry.
  assign in_accept = in_valid & in_ready;
  assign out_load = out_ready | ~out_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_load) begin
      skid_valid_next = 1'b0;
    end else if (in_accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (out_load) begin
        out_valid <= skid_valid | in_accept;
      end
      in_ready <= enable & ~skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!out_load && in_accept) begin
      skid_data <= in_data;
    end
    if (out_load && skid_valid) begin
      out_data <= skid_data;
    end else if (out_load && in_accept) begin
      out_data <= in_data;
    end
  end

endmodule
