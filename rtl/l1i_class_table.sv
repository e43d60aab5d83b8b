// ============================================================================
// l1i_class_table.sv  One copy of the opcode-class table
// ============================================================================

module l1i_class_table (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          power_on_reset,

  input  logic          write_enable,
  input  logic [4:0]    write_index,
  input  logic [31:0]   write_data,
  input  logic [3:0]    write_strobe,

  input  logic [6:0]    read_index,
  output logic [7:0]    read_class,
  output logic [1023:0] table_flat
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [31:0] write_bytes;

  // One gate an entry, so the entry flops need no hold path. A power-on
  // reset opens every gate and writes zeros through the shared data.
  assign write_bytes = power_on_reset ? 32'd0 : write_data;

  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    logic       entry_enable;
    logic       entry_clk;
    logic [7:0] entry_class;

    assign entry_enable = power_on_reset | (write_enable & (write_index == entry[6:2]) & write_strobe[entry % 4]);

    l1i_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_class <= write_bytes[8 * (entry % 4) +: 8];
    end

    assign table_flat[8 * entry +: 8] = entry_class;
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  // An AND-OR over a one-hot select maps to far fewer cells than a 128-way
  // multiplexer tree.
  always_comb begin
    read_class = 8'd0;
    for (int entry = 0; entry < 128; entry++) begin
      read_class = read_class | ({8{read_index == entry[6:0]}} & table_flat[8 * entry +: 8]);
    end
  end

endmodule
