// Illumination compensation of the prediction

module apply (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         pred_in_valid,
  output logic         pred_in_ready,
  input  logic [127:0] pred_in_data,

  input  logic         param_valid,
  input  logic [81:0]  param_data,
  output logic         param_pop,

  output logic         out_valid,
  output logic [127:0] out_data
);

  // Input buffer, never held
  logic [127:0] buffer [2];
  logic [1:0]   buffer_write_ptr;
  logic [1:0]   buffer_read_ptr;
  logic [1:0]   buffer_count;
  logic         accept;
  logic         take;

  assign accept = pred_in_valid & pred_in_ready;
  assign buffer_count = buffer_write_ptr - buffer_read_ptr;
  assign take = (buffer_count != 2'd0) & param_valid & ~stall;

  always_ff @(posedge clk) begin
    if (accept)
      buffer[buffer_write_ptr[0]] <= pred_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr <= '0;
    end else begin
      if (accept)
        buffer_write_ptr <= buffer_write_ptr + 1'b1;
      if (take)
        buffer_read_ptr <= buffer_read_ptr + 1'b1;
    end
  end

  logic [1:0] buffer_count_next;

  assign buffer_count_next = buffer_count + {1'b0, accept} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (port_rst | rst)
      pred_in_ready <= 1'b0;
    else
      pred_in_ready <= buffer_count_next != 2'd2;
  end

  // Position within the block: luma, then Cb, then Cr
  logic [1:0] component;
  logic [6:0] beat;
  logic [6:0] last_beat;

  // Register the block size every cycle to keep the parameter mux off the pop path.
  // It lags a pop by one cycle, which is harmless because the first beat after a pop
  // is never the last of its component.
  logic [2:0] area_log;

  always_ff @(posedge clk) begin
    area_log <= {1'b0, param_data[79:78]} + {1'b0, param_data[81:80]};
  end
  assign last_beat = (component == 2'd0) ? 7'((8'd8 << area_log) - 8'd1) : 7'((8'd2 << area_log) - 8'd1);
  assign param_pop = take & (component == 2'd2) & (beat == last_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      component <= '0;
      beat <= '0;
    end else if (take) begin
      if (beat == last_beat) begin
        beat <= '0;
        component <= (component == 2'd2) ? 2'd0 : component + 1'b1;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  // Pipeline valids
  logic [3:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else if (!stall)
      stage_valid <= {stage_valid[2:0], take};
  end

  assign out_valid = stage_valid[3];

  // Datapath registers run on a gated clock and shift whenever the pipeline moves
  logic gated_clk;
  logic pipe_enable;

  assign pipe_enable = (~stall & (take | (|stage_valid))) | rst;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Select the component's pair
  logic signed [9:0]  scale;
  logic signed [15:0] offset [3];
  logic [127:0]       samples;

  always_ff @(posedge gated_clk) begin
    samples <= buffer[buffer_read_ptr[0]];
    case (component)
      2'd0: begin
        scale <= param_data[9:0];
        offset[0] <= param_data[25:10];
      end
      2'd1: begin
        scale <= param_data[35:26];
        offset[0] <= param_data[51:36];
      end
      default: begin
        scale <= param_data[61:52];
        offset[0] <= param_data[77:62];
      end
    endcase
    offset[1] <= offset[0];
    offset[2] <= offset[1];
  end

  // Eight sample units
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic signed [25:0] product;
    logic signed [20:0] sum;

    mult_pipe #(
      .A_WIDTH (16),
      .B_WIDTH (10),
      .SLICE   (5)
    ) u_mult (
      .clk     (gated_clk),
      .a       (samples[16*lane +: 16]),
      .b       (scale),
      .product (product)
    );

    assign sum = 21'(product >>> 6) + 21'(offset[2]);

    always_ff @(posedge gated_clk) begin
      if (sum > 21'sd32767)
        out_data[16*lane +: 16] <= 16'h7fff;
      else if (sum < -21'sd32768)
        out_data[16*lane +: 16] <= 16'h8000;
      else
        out_data[16*lane +: 16] <= sum[15:0];
    end
  end

endmodule
