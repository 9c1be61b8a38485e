// Frame codec of a lane with its reference and write buffers.
// The decoder reads the reference buffer and the encoder writes the write buffer.
// The SDRAM scheduler fills the one and drains the other through the same
// single ports, and it always wins, so the codec's own access waits a cycle.
module frame_codec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        line_push,
  input  logic        line_has_reference,
  input  logic        line_half,
  input  logic [7:0]  line_blocks,
  output logic        reference_line_read,
  output logic        reference_line_half,

  input  logic        pix_valid,
  input  logic [2:0]  pix_position,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic        pix_parity,
  input  logic [7:0]  pix_y,
  input  logic [7:0]  pix_cb,
  input  logic [7:0]  pix_cr,

  output logic        ref_pix_valid,
  output logic [2:0]  ref_pix_position,
  output logic        ref_pix_first,
  output logic        ref_pix_last,
  output logic        ref_pix_parity,
  output logic [7:0]  ref_pix_y,
  output logic [7:0]  ref_pix_cb,
  output logic [7:0]  ref_pix_cr,
  output logic [7:0]  ref_pix_ref_y,
  output logic [7:0]  ref_pix_ref_cb,
  output logic [7:0]  ref_pix_ref_cr,
  output logic        ref_pix_has_reference,

  input  logic        encode_valid,
  input  logic        encode_first,
  input  logic        encode_last,
  input  logic [7:0]  encode_y,
  input  logic [7:0]  encode_c,
  input  logic        encode_half,
  output logic        encode_line_begin,
  output logic        encode_line_done,

  input  logic        ref_write,
  input  logic [8:0]  ref_addr,
  input  logic [31:0] ref_wdata,
  input  logic        wbuf_read,
  input  logic [8:0]  wbuf_addr,
  output logic [31:0] wbuf_rdata,

  input  logic [16:0] bist_bus,
  output logic        reference_bist_fail,
  output logic        write_bist_fail
);

  // Reference buffer
  logic        decoder_read;
  logic [8:0]  decoder_addr;
  logic        decoder_grant;
  logic [31:0] reference_rdata;

  assign decoder_grant = decoder_read && !ref_write;

  sram_512x32 u_reference_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (decoder_grant),
    .write     (ref_write),
    .addr      (ref_write ? ref_addr : decoder_addr),
    .wdata     (ref_wdata),
    .rdata     (reference_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (reference_bist_fail)
  );

  codec_decoder u_decoder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .soft_reset          (soft_reset),
    .line_push           (line_push),
    .line_has_reference  (line_has_reference),
    .line_half           (line_half),
    .line_blocks         (line_blocks),
    .reference_line_read (reference_line_read),
    .reference_line_half (reference_line_half),
    .buffer_read         (decoder_read),
    .buffer_addr         (decoder_addr),
    .buffer_grant        (decoder_grant),
    .buffer_rdata        (reference_rdata),
    .in_valid            (pix_valid),
    .in_position         (pix_position),
    .in_first            (pix_first),
    .in_last             (pix_last),
    .in_parity           (pix_parity),
    .in_y                (pix_y),
    .in_cb               (pix_cb),
    .in_cr               (pix_cr),
    .out_valid           (ref_pix_valid),
    .out_position        (ref_pix_position),
    .out_first           (ref_pix_first),
    .out_last            (ref_pix_last),
    .out_parity          (ref_pix_parity),
    .out_y               (ref_pix_y),
    .out_cb              (ref_pix_cb),
    .out_cr              (ref_pix_cr),
    .out_ref_y           (ref_pix_ref_y),
    .out_ref_cb          (ref_pix_ref_cb),
    .out_ref_cr          (ref_pix_ref_cr),
    .out_has_reference   (ref_pix_has_reference)
  );

  // Write buffer
  logic        encoder_write;
  logic [8:0]  encoder_addr;
  logic [31:0] encoder_wdata;
  logic        encoder_grant;

  assign encoder_grant = encoder_write && !wbuf_read;

  sram_512x32 u_write_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (wbuf_read),
    .write     (encoder_grant),
    .addr      (wbuf_read ? wbuf_addr : encoder_addr),
    .wdata     (encoder_wdata),
    .rdata     (wbuf_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (write_bist_fail)
  );

  codec_encoder u_encoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .soft_reset   (soft_reset),
    .in_valid     (encode_valid),
    .in_first     (encode_first),
    .in_last      (encode_last),
    .in_y         (encode_y),
    .in_c         (encode_c),
    .line_half    (encode_half),
    .line_begin   (encode_line_begin),
    .line_done    (encode_line_done),
    .buffer_write (encoder_write),
    .buffer_addr  (encoder_addr),
    .buffer_wdata (encoder_wdata),
    .buffer_grant (encoder_grant)
  );

endmodule
