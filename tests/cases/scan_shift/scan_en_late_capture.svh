// ============================================================================
// scan_en_late_capture.svh  Capture pulse with scan_en dropped 1 ns early
// ============================================================================
// Pasted into the scan shift testbench, where clock edges rise 5 ns into each
// 10 ns shift cycle. scan_en falls 1 ns before the edge of cycle 40 and rises
// 1 ns after it, so both changes sit inside the 10 ns setup window of the
// test controls and the control check must fail.

initial begin
  #(10.0 * 40 + 4.0);
  scan_en = 1'b0;
  #(2.0);
  scan_en = 1'b1;
end
