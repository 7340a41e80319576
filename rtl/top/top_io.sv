// Stream port registers at the south-edge pins
module top_io (
  input  logic             clk,
  input  logic             rst_n,

  // channelizer pins to the partitions
  input  logic [3:0][23:0] iq_data_pin,
  input  logic [3:0]       iq_valid_pin,
  output logic [3:0][23:0] iq_data,
  output logic [3:0]       iq_valid,

  // partitions to the video pins
  input  logic [3:0][9:0]  vid_luma,
  input  logic [3:0]       vid_hsync,
  input  logic [3:0]       vid_vsync,
  input  logic [3:0]       vid_field,
  input  logic [3:0]       vid_valid,
  output logic [3:0][9:0]  vid_luma_pin,
  output logic [3:0]       vid_hsync_pin,
  output logic [3:0]       vid_vsync_pin,
  output logic [3:0]       vid_field_pin,
  output logic [3:0]       vid_valid_pin,

  // partitions to the audio pins
  input  logic [3:0][15:0] aud_left,
  input  logic [3:0][15:0] aud_right,
  input  logic [3:0]       aud_valid,
  output logic [3:0][15:0] aud_left_pin,
  output logic [3:0][15:0] aud_right_pin,
  output logic [3:0]       aud_valid_pin
);

  // valids and video flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_valid      <= '0;
      vid_hsync_pin <= '0;
      vid_vsync_pin <= '0;
      vid_field_pin <= '0;
      vid_valid_pin <= '0;
      aud_valid_pin <= '0;
    end else begin
      iq_valid      <= iq_valid_pin;
      vid_hsync_pin <= vid_hsync;
      vid_vsync_pin <= vid_vsync;
      vid_field_pin <= vid_field;
      vid_valid_pin <= vid_valid;
      aud_valid_pin <= aud_valid;
    end
  end

  // data words
  always_ff @(posedge clk) begin
    iq_data       <= iq_data_pin;
    vid_luma_pin  <= vid_luma;
    aud_left_pin  <= aud_left;
    aud_right_pin <= aud_right;
  end

endmodule
