// Adder tree from the lane sums to yhat.
module gfec_fir_sum #(
  parameter int LANES = gfec_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,      // datapath reset
  input  logic [5:0]             phase,
  input  logic [LANES-1:0][23:0] lane_re,
  input  logic [LANES-1:0][23:0] lane_im,
  input  logic                   yhat_zero,
  output logic [25:0]            yhat_re,
  output logic [25:0]            yhat_im
);

  localparam int TOP_LANES = (LANES + 1) / 2;
  localparam logic [5:0] HALF_LOAD = 6'd17;  // lane sums settled since s = 17
  localparam logic [5:0] YHAT_LOAD = 6'd18;

  // HALF SUMS
  // The top half (lanes 0 and 1) meets in the channel of lane 1 and the
  // bottom half in that of lane 2, so one half sum crosses each bank next to
  // the corridor. With three lanes the bottom half is lane 2 alone.
  logic signed [25:0] top_next_re;
  logic signed [25:0] top_next_im;
  logic signed [25:0] bottom_next_re;
  logic signed [25:0] bottom_next_im;
  logic signed [25:0] top_re;
  logic signed [25:0] top_im;
  logic signed [25:0] bottom_re;
  logic signed [25:0] bottom_im;

  always_comb begin
    top_next_re = '0;
    top_next_im = '0;
    bottom_next_re = '0;
    bottom_next_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < TOP_LANES) begin
        top_next_re = top_next_re + 26'(signed'(lane_re[lane]));
        top_next_im = top_next_im + 26'(signed'(lane_im[lane]));
      end else begin
        bottom_next_re = bottom_next_re + 26'(signed'(lane_re[lane]));
        bottom_next_im = bottom_next_im + 26'(signed'(lane_im[lane]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_re <= '0;
      top_im <= '0;
      bottom_re <= '0;
      bottom_im <= '0;
    end else if (phase == HALF_LOAD) begin
      top_re <= top_next_re;
      top_im <= top_next_im;
      bottom_re <= bottom_next_re;
      bottom_im <= bottom_next_im;
    end
  end

  // YHAT
  // Forced to zero for the 256 samples that follow a clear point.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yhat_re <= '0;
      yhat_im <= '0;
    end else if (phase == YHAT_LOAD) begin
      yhat_re <= yhat_zero ? 26'd0 : 26'(top_re + bottom_re);
      yhat_im <= yhat_zero ? 26'd0 : 26'(top_im + bottom_im);
    end
  end

endmodule
