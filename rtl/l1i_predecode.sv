// ============================================================================
// l1i_predecode.sv  L2 response register and opcode-class decode
// ============================================================================

module l1i_predecode (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          power_on_reset,
  input  logic          ctl_reset,
  input  logic          scan_en,

  input  logic          l2_rsp_valid,
  input  logic          l2_rsp_beat,
  input  logic [5:0]    l2_rsp_tag,
  input  logic [127:0]  l2_rsp_data,

  input  logic          class_write_request,
  input  logic [4:0]    class_write_index,
  input  logic [31:0]   class_write_data,
  input  logic [3:0]    class_write_strobe,
  output logic          class_write_ack,
  output logic [1023:0] class_table_flat,

  output logic          beat_valid,
  output logic          beat_last,
  output logic [5:0]    beat_tag,
  output logic [127:0]  beat_words,

  input  logic [127:0]  fill_words,
  output logic [159:0]  fill_ops
);

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= l2_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last  <= l2_rsp_beat;
    beat_tag   <= l2_rsp_tag;
    beat_words <= l2_rsp_data;
  end

  // --------------------------------------------------------------------------
  // Write handshake
  // --------------------------------------------------------------------------

  logic write_pending;

  // A write pending across a core reset is applied once the reset ends
  assign write_pending = (class_write_request != class_write_ack) & rst_n & ~ctl_reset;

  // The acknowledge toggle follows the control domain's reset only, so a
  // core reset alone neither loses nor repeats a write.
  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      class_write_ack <= 1'b0;
    end else if (write_pending) begin
      class_write_ack <= ~class_write_ack;
    end
  end

  // --------------------------------------------------------------------------
  // Opcode-class table copies
  // --------------------------------------------------------------------------

  // Each word reads its own copy, so that the copies can be placed apart,
  // each beside its lane of fill_ops. CLASS reads take the copy of word 0.
  logic [7:0]    class_value [4];
  // verilator lint_off UNUSEDSIGNAL
  logic [1023:0] copy_flat   [4];
  // verilator lint_on UNUSEDSIGNAL

  for (genvar word = 0; word < 4; word++) begin : g_class
    l1i_class_table u_table (
      .clk            (clk),
      .scan_en        (scan_en),
      .power_on_reset (power_on_reset),
      .write_enable   (write_pending),
      .write_index    (class_write_index),
      .write_data     (class_write_data),
      .write_strobe   (class_write_strobe),
      .read_index     (fill_words[32 * word + 25 +: 7]),
      .read_class     (class_value[word]),
      .table_flat     (copy_flat[word])
    );
  end

  assign class_table_flat = copy_flat[0];

  // --------------------------------------------------------------------------
  // Word to op
  // --------------------------------------------------------------------------

  // Each op is carried as {class, word}. The sign extension is wired at the
  // fill bus output.
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      fill_ops[40 * word +: 32]     = fill_words[32 * word +: 32];
      fill_ops[40 * word + 32 +: 8] = class_value[word];
    end
  end

endmodule
