--- a/rtl/dlm_cp_buffer.v
+++ b/rtl/dlm_cp_buffer.v
@@ -1,5 +1,6 @@
 module dlm_cp_buffer (
     input          clock,
+    input          test_mode,
     input          reset,
     input          in_valid,
     input  [31:0]  in_data,
@@ -328,6 +329,7 @@
 
     dlm_sram_256x128 u_bank_0 (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (read_pair_0 | bank_write[0]),
         .write      (bank_write[0]),
         .address    (pair_0_address),
@@ -337,6 +339,7 @@
 
     dlm_sram_256x128 u_bank_1 (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (read_pair_0 | bank_write[1]),
         .write      (bank_write[1]),
         .address    (pair_0_address),
@@ -346,6 +349,7 @@
 
     dlm_sram_256x128 u_bank_2 (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (read_pair_1 | bank_write[2]),
         .write      (bank_write[2]),
         .address    (pair_1_address),
@@ -355,6 +359,7 @@
 
     dlm_sram_256x128 u_bank_3 (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (read_pair_1 | bank_write[3]),
         .write      (bank_write[3]),
         .address    (pair_1_address),
--- a/rtl/dlm_ifft_back.v
+++ b/rtl/dlm_ifft_back.v
@@ -2,6 +2,7 @@
     parameter TWIDDLE_MULTIPLIERS = 2
 ) (
     input             clock,
+    input             test_mode,
     input             reset,
     input      [31:0] in_data,
     input             in_first,
@@ -122,6 +123,7 @@
 
     dlm_rf_64x64 u_delay5 (
         .clock         (clock),
+        .test_mode     (test_mode),
         .write         (memory5_write),
         .write_address ({1'b0, memory5_write_address}),
         .write_data    (memory5_write_data),
@@ -137,6 +139,7 @@
 
     dlm_sram_256x32 u_twiddle (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (table_write | lookup_enable),
         .write      (table_write),
         .address    (table_write ? table_address : lookup_address),
--- a/rtl/dlm_ifft_front.v
+++ b/rtl/dlm_ifft_front.v
@@ -2,6 +2,7 @@
     parameter TWIDDLE_MULTIPLIERS = 2
 ) (
     input         clock,
+    input         test_mode,
     input         reset,
     input  [31:0] in_data,
     input         in_first,
@@ -128,6 +129,7 @@
 
     dlm_rf_128x64 u_delay1_0 (
         .clock         (clock),
+        .test_mode     (test_mode),
         .write         (memory1_write & (memory1_write_address[8:7] == 2'd0)),
         .write_address (memory1_write_address[6:0]),
         .write_data    (memory1_write_data),
@@ -138,6 +140,7 @@
 
     dlm_rf_128x64 u_delay1_1 (
         .clock         (clock),
+        .test_mode     (test_mode),
         .write         (memory1_write & (memory1_write_address[8:7] == 2'd1)),
         .write_address (memory1_write_address[6:0]),
         .write_data    (memory1_write_data),
@@ -148,6 +151,7 @@
 
     dlm_rf_128x64 u_delay1_2 (
         .clock         (clock),
+        .test_mode     (test_mode),
         .write         (memory1_write & (memory1_write_address[8:7] == 2'd2)),
         .write_address (memory1_write_address[6:0]),
         .write_data    (memory1_write_data),
@@ -158,6 +162,7 @@
 
     dlm_rf_128x64 u_delay1_3 (
         .clock         (clock),
+        .test_mode     (test_mode),
         .write         (memory1_write & (memory1_write_address[8:7] == 2'd3)),
         .write_address (memory1_write_address[6:0]),
         .write_data    (memory1_write_data),
@@ -220,6 +225,7 @@
 
     dlm_rf_128x64 u_delay2_0 (
         .clock         (clock),
+        .test_mode     (test_mode),
         .write         (memory2_write & ~memory2_write_address[7]),
         .write_address (memory2_write_address[6:0]),
         .write_data    (memory2_write_data),
@@ -230,6 +236,7 @@
 
     dlm_rf_128x64 u_delay2_1 (
         .clock         (clock),
+        .test_mode     (test_mode),
         .write         (memory2_write & memory2_write_address[7]),
         .write_address (memory2_write_address[6:0]),
         .write_data    (memory2_write_data),
@@ -302,6 +309,7 @@
 
     dlm_rf_128x64 u_delay3 (
         .clock         (clock),
+        .test_mode     (test_mode),
         .write         (memory3_write),
         .write_address (memory3_write_address),
         .write_data    (memory3_write_data),
@@ -332,6 +340,7 @@
 
     dlm_sram_256x32 u_twiddle (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (table_write | lookup_enable),
         .write      (table_write),
         .address    (table_write ? table_address : lookup_address),
@@ -420,6 +429,7 @@
 
     dlm_rf_64x64 u_delay4 (
         .clock         (clock),
+        .test_mode     (test_mode),
         .write         (memory4_write),
         .write_address (memory4_write_address),
         .write_data    (memory4_write_data),
--- a/rtl/dlm_map_buffer.v
+++ b/rtl/dlm_map_buffer.v
@@ -1,5 +1,6 @@
 module dlm_map_buffer (
     input          clock,
+    input          test_mode,
     input  [3:0]   read_enable,
     input  [31:0]  read_address,
     output [511:0] read_data,
@@ -11,6 +12,7 @@
     // the writer never writes a bank that is read in the same cycle
     dlm_sram_256x128 u_bank_0 (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (read_enable[0] | write_enable[0]),
         .write      (write_enable[0]),
         .address    (write_enable[0] ? write_address[7:0] : read_address[7:0]),
@@ -20,6 +22,7 @@
 
     dlm_sram_256x128 u_bank_1 (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (read_enable[1] | write_enable[1]),
         .write      (write_enable[1]),
         .address    (write_enable[1] ? write_address[15:8] : read_address[15:8]),
@@ -29,6 +32,7 @@
 
     dlm_sram_256x128 u_bank_2 (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (read_enable[2] | write_enable[2]),
         .write      (write_enable[2]),
         .address    (write_enable[2] ? write_address[23:16] : read_address[23:16]),
@@ -38,6 +42,7 @@
 
     dlm_sram_256x128 u_bank_3 (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (read_enable[3] | write_enable[3]),
         .write      (write_enable[3]),
         .address    (write_enable[3] ? write_address[31:24] : read_address[31:24]),
--- a/rtl/dlm_perm_gen.v
+++ b/rtl/dlm_perm_gen.v
@@ -1,5 +1,6 @@
 module dlm_perm_gen (
     input          clock,
+    input          test_mode,
     input          reset,
 
     input          descriptor_valid,
@@ -317,6 +318,7 @@
 
     dlm_sram_256x32 u_table (
         .clock      (clock),
+        .test_mode  (test_mode),
         .enable     (table_write | read_1),
         .write      (table_write),
         .address    (table_write ? table_address : read_address_1),
--- a/rtl/dlm_rf_128x64.v
+++ b/rtl/dlm_rf_128x64.v
@@ -1,5 +1,6 @@
 module dlm_rf_128x64 (
     input         clock,
+    input         test_mode,
     input         write,
     input  [6:0]  write_address,
     input  [63:0] write_data,
@@ -8,9 +9,18 @@
     output [63:0] read_data
 );
 
+    wire macro_clock;
+
+    dlm_clock_gate u_macro_clock (
+        .clock       (clock),
+        .enable      (read | write),
+        .test_enable (test_mode),
+        .gated_clock (macro_clock)
+    );
+
     fakeregfile_128x64 u_macro (
-        .wclk      (clock),
-        .rclk      (clock),
+        .wclk      (macro_clock),
+        .rclk      (macro_clock),
         .wen_in    (write),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
--- a/rtl/dlm_rf_64x64.v
+++ b/rtl/dlm_rf_64x64.v
@@ -1,5 +1,6 @@
 module dlm_rf_64x64 (
     input         clock,
+    input         test_mode,
     input         write,
     input  [5:0]  write_address,
     input  [63:0] write_data,
@@ -8,9 +9,18 @@
     output [63:0] read_data
 );
 
+    wire macro_clock;
+
+    dlm_clock_gate u_macro_clock (
+        .clock       (clock),
+        .enable      (read | write),
+        .test_enable (test_mode),
+        .gated_clock (macro_clock)
+    );
+
     fakeregfile_64x64 u_macro (
-        .wclk      (clock),
-        .rclk      (clock),
+        .wclk      (macro_clock),
+        .rclk      (macro_clock),
         .wen_in    (write),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
--- a/rtl/dlm_sram_256x128.v
+++ b/rtl/dlm_sram_256x128.v
@@ -1,5 +1,6 @@
 module dlm_sram_256x128 (
     input          clock,
+    input          test_mode,
     input          enable,
     input          write,
     input  [7:0]   address,
@@ -7,8 +8,17 @@
     output [127:0] read_data
 );
 
+    wire macro_clock;
+
+    dlm_clock_gate u_macro_clock (
+        .clock       (clock),
+        .enable      (enable),
+        .test_enable (test_mode),
+        .gated_clock (macro_clock)
+    );
+
     fakeram_256x128 u_macro (
-        .clk     (clock),
+        .clk     (macro_clock),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (address),
--- a/rtl/dlm_sram_256x32.v
+++ b/rtl/dlm_sram_256x32.v
@@ -1,5 +1,6 @@
 module dlm_sram_256x32 (
     input         clock,
+    input         test_mode,
     input         enable,
     input         write,
     input  [7:0]  address,
@@ -7,8 +8,17 @@
     output [31:0] read_data
 );
 
+    wire macro_clock;
+
+    dlm_clock_gate u_macro_clock (
+        .clock       (clock),
+        .enable      (enable),
+        .test_enable (test_mode),
+        .gated_clock (macro_clock)
+    );
+
     fakeram7_256x32 u_macro (
-        .clk     (clock),
+        .clk     (macro_clock),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (address),
--- a/rtl/salamis_dlm.v
+++ b/rtl/salamis_dlm.v
@@ -267,6 +267,7 @@
 
     dlm_map_buffer u_map_buffer (
         .clock              (map_clock),
+        .test_mode          (test_mode),
         .read_enable        (bank_read_enable),
         .read_address       (bank_read_address),
         .read_data          (bank_read_data),
@@ -294,6 +295,7 @@
 
     dlm_perm_gen u_perm_gen (
         .clock             (map_clock),
+        .test_mode         (test_mode),
         .reset             (core_reset),
         .descriptor_valid  (descriptor_valid),
         .descriptor        (descriptor),
@@ -348,6 +350,7 @@
         .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS)
     ) u_ifft_front (
         .clock                (ifft_front_clock),
+        .test_mode            (test_mode),
         .reset                (core_reset),
         .in_data              (fft_in_data),
         .in_first             (fft_in_first),
@@ -381,6 +384,7 @@
         .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS)
     ) u_ifft_back (
         .clock                (ifft_back_clock),
+        .test_mode            (test_mode),
         .reset                (core_reset),
         .in_data              (middle_data),
         .in_first             (middle_first),
@@ -415,6 +419,7 @@
 
     dlm_cp_buffer u_cp_buffer (
         .clock             (output_clock),
+        .test_mode         (test_mode),
         .reset             (core_reset),
         .in_valid          (fft_out_valid),
         .in_data           (fft_out_data),
