// Piecewise-linear dead-time correction of a pixel's photon count.
module deadtime_correct (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             count_valid,
  input  logic [1:0][15:0] count,           // both counter sets
  input  logic             count_set,       // the set that closes
  input  logic [2:0][15:0] knee,
  input  logic [3:0][7:0]  slope,
  input  logic [2:0][15:0] offset,
  output logic             corrected_valid,
  output logic [17:0]      corrected
);

  // SEGMENT SELECT
  // Both counter sets are compared with the knees, and the closing set is chosen afterwards, so that
  // the set select from the line timer does not lead the subtractions. The borrow of count - knee is
  // the comparison count < knee. The chosen difference can never be negative, because segment j is
  // only taken when count >= K_j.
  logic [1:0][2:0][16:0] set_difference;
  logic [2:0][16:0]      difference;
  logic [15:0]           closed_count;
  logic [1:0]            segment_next;
  logic [15:0]           excess_next;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int k = 0; k < 3; k++) begin
        set_difference[set][k] = {1'b0, count[set]} - {1'b0, knee[k]};
      end
    end
  end

  assign difference   = set_difference[count_set];
  assign closed_count = count[count_set];

  always_comb begin
    if (difference[0][16]) begin
      segment_next = 2'd0;
      excess_next = closed_count;
    end else if (difference[1][16]) begin
      segment_next = 2'd1;
      excess_next = difference[0][15:0];
    end else if (difference[2][16]) begin
      segment_next = 2'd2;
      excess_next = difference[1][15:0];
    end else begin
      segment_next = 2'd3;
      excess_next = difference[2][15:0];
    end
  end

  // SEGMENT REGISTER
  logic        scale_valid;
  logic        stage1_clk;
  logic [15:0] scale_count;
  logic [1:0]  segment;
  logic [15:0] excess;
  logic [7:0]  segment_slope;

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_count <= '0;
      segment <= '0;
      excess <= '0;
      segment_slope <= '0;
    end else begin
      scale_count <= closed_count;
      segment <= segment_next;
      excess <= excess_next;
      segment_slope <= slope[segment_next];
    end
  end

  // SLOPE PRODUCT AND OFFSET
  logic        sum_valid;
  logic        stage2_clk;
  logic [15:0] segment_offset;
  logic [16:0] base;
  logic [15:0] increment;

  always_comb begin
    case (segment)
      2'd1: segment_offset = offset[0];
      2'd2: segment_offset = offset[1];
      2'd3: segment_offset = offset[2];
      default: segment_offset = 16'd0;
    endcase
  end

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      increment <= '0;
    end else begin
      base <= {1'b0, scale_count} + {1'b0, segment_offset};
      increment <= 16'((24'(excess) * 24'(segment_slope)) >> 8);
    end
  end

  // CORRECTED COUNT
  logic stage3_clk;

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
    end else begin
      corrected <= {1'b0, base} + {2'b0, increment};
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      sum_valid <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      scale_valid <= count_valid;
      sum_valid <= scale_valid;
      corrected_valid <= sum_valid;
    end
  end

endmodule
