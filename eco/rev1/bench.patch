diff -ru a/tb/erodium_channel_tb.sv b/tb/erodium_channel_tb.sv
--- a/tb/erodium_channel_tb.sv
+++ b/tb/erodium_channel_tb.sv
@@ -235,7 +235,8 @@
     logic [31:0] sweep_bits;
     sweep_bits = (32'd1 << TONES) - 32'd1;
 
-    add_register(CH_INFO,    32'h0,         32'hFFFF_FFFF, 32'(TONES));
+    // Metal revision 1 (eco/rev1/bench.patch): METAL_REV in bits 11:8 reads 1
+    add_register(CH_INFO,    32'h0,         32'hFFFF_FFFF, 32'h100 | 32'(TONES));
     add_register(CH_CONTROL, 32'h1F1F_FFFF, 32'hFFFF_FFFF, 32'h0);
     add_register(CH_SWEEP,   sweep_bits,    sweep_bits,    32'h0);
     add_register(CH_SETTLE,  32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0);
diff -ru a/tb/erodium_tb.sv b/tb/erodium_tb.sv
--- a/tb/erodium_tb.sv
+++ b/tb/erodium_tb.sv
@@ -1,6 +1,10 @@
 // ============================================================================
 // erodium_tb.sv : self-checking top-level testbench of Erodium-RDO
 // ============================================================================
+// Metal revision 1 (releases 1.4 and 2.3, eco/rev1/bench.patch): the cases
+// come from tests/cases_rev1, written by model/gen_cases.py --metal-rev 1,
+// which expects STATUS bit 4 (DAC_WRITE_REFUSED), REVISION and every CH_INFO
+// bits 11:8 at 1.
 
 `timescale 1ns/1ps
 
@@ -248,13 +252,16 @@
     return 1'b1;
   endfunction
 
+  // Cases of metal revision 1
+  localparam string CASES = "tests/cases_rev1/";
+
   task automatic load_cases();
     string folder;
     int    handle;
-    folder = $sformatf("tests/cases/tones%0d/%s/", TONES, test_name);
+    folder = $sformatf("%stones%0d/%s/", CASES, TONES, test_name);
     handle = $fopen({folder, "script.hex"}, "r");
     if (handle == 0)
-      folder = {"tests/cases/", test_name, "/"};
+      folder = {CASES, test_name, "/"};
     else
       $fclose(handle);
     $display("test %s, TONES %0d, cases in %s", test_name, TONES, folder);
@@ -264,8 +271,8 @@
     if (file_present({folder, "outcomes.hex"})) $readmemh({folder, "outcomes.hex"}, outcome_mem);
     if (file_present({folder, "entries.hex"}))  $readmemh({folder, "entries.hex"}, entry_mem);
     if (file_present({folder, "dac.hex"}))      $readmemh({folder, "dac.hex"}, dac_mem);
-    if (file_present("tests/cases/adc_table.hex"))
-      $readmemh("tests/cases/adc_table.hex", table_mem);
+    if (file_present({CASES, "adc_table.hex"}))
+      $readmemh({CASES, "adc_table.hex"}, table_mem);
     script_count  = int'(script_mem[0][23:0]);
     if (int'(script_mem[0][31:24]) != TONES) begin
       cases_loaded = 1'b0;
