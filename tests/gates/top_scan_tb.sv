// Scan shift through the top's netlist and the four partitions' netlists
`timescale 1ns / 1ps
module top_scan_tb;

  logic        clk;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  logic [9:0]  vid_luma [4];
  logic        vid_hsync [4];
  logic        vid_vsync [4];
  logic        vid_field [4];
  logic        vid_valid [4];
  logic [15:0] aud_left [4];
  logic [15:0] aud_right [4];
  logic        aud_valid [4];
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  scan_shift #(.CHAINS(10)) u_shift (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // one tester clock on both clock pins, resets released, inputs idle
  mapocho_atvd dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .iq0_data   (24'd0),
    .iq0_valid  (1'b0),
    .iq1_data   (24'd0),
    .iq1_valid  (1'b0),
    .iq2_data   (24'd0),
    .iq2_valid  (1'b0),
    .iq3_data   (24'd0),
    .iq3_valid  (1'b0),
    .vid0_luma  (vid_luma[0]),
    .vid0_hsync (vid_hsync[0]),
    .vid0_vsync (vid_vsync[0]),
    .vid0_field (vid_field[0]),
    .vid0_valid (vid_valid[0]),
    .vid1_luma  (vid_luma[1]),
    .vid1_hsync (vid_hsync[1]),
    .vid1_vsync (vid_vsync[1]),
    .vid1_field (vid_field[1]),
    .vid1_valid (vid_valid[1]),
    .vid2_luma  (vid_luma[2]),
    .vid2_hsync (vid_hsync[2]),
    .vid2_vsync (vid_vsync[2]),
    .vid2_field (vid_field[2]),
    .vid2_valid (vid_valid[2]),
    .vid3_luma  (vid_luma[3]),
    .vid3_hsync (vid_hsync[3]),
    .vid3_vsync (vid_vsync[3]),
    .vid3_field (vid_field[3]),
    .vid3_valid (vid_valid[3]),
    .aud0_left  (aud_left[0]),
    .aud0_right (aud_right[0]),
    .aud0_valid (aud_valid[0]),
    .aud1_left  (aud_left[1]),
    .aud1_right (aud_right[1]),
    .aud1_valid (aud_valid[1]),
    .aud2_left  (aud_left[2]),
    .aud2_right (aud_right[2]),
    .aud2_valid (aud_valid[2]),
    .aud3_left  (aud_left[3]),
    .aud3_right (aud_right[3]),
    .aud3_valid (aud_valid[3]),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
