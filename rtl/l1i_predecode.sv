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
  // Opcode-class table
  // --------------------------------------------------------------------------

  logic        write_pending;
  logic [31:0] write_bytes;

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

  // One gate an entry, so the entry flops need no hold path. A power-on
  // reset opens every gate and writes zeros through the shared data.
  assign write_bytes = power_on_reset ? 32'd0 : class_write_data;

  for (genvar entry = 0; entry < 128; entry++) begin : g_class
    logic       entry_enable;
    logic       entry_clk;
    logic [7:0] entry_class;

    assign entry_enable = power_on_reset | (write_pending & (class_write_index == entry[6:2]) & class_write_strobe[entry % 4]);

    l1i_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_class <= write_bytes[8 * (entry % 4) +: 8];
    end

    assign class_table_flat[8 * entry +: 8] = entry_class;
  end

  // --------------------------------------------------------------------------
  // Word to op
  // --------------------------------------------------------------------------

  // Each op is carried as {class, word}. The sign extension is wired at the
  // fill bus output. The table read is an AND-OR over a one-hot select,
  // which maps to far fewer cells than a 128-way multiplexer tree.
  logic [6:0] class_index [4];
  logic [7:0] class_value [4];

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      class_index[word] = fill_words[32 * word + 25 +: 7];
      class_value[word] = 8'd0;
      for (int entry = 0; entry < 128; entry++) begin
        class_value[word] = class_value[word] | ({8{class_index[word] == entry[6:0]}} & class_table_flat[8 * entry +: 8]);
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      fill_ops[40 * word +: 32]     = fill_words[32 * word +: 32];
      fill_ops[40 * word + 32 +: 8] = class_value[word];
    end
  end

endmodule
