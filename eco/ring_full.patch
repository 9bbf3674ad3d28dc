--- a/rtl/top/rrc_apb_bridge.sv
+++ b/rtl/top/rrc_apb_bridge.sv
@@ -20,9 +20,9 @@
   output logic        core_request,
   output logic        core_write,
   output logic        core_control,
-  output logic [3:0]  core_wdata,
+  output logic [4:0]  core_wdata,
   input  logic        core_acknowledge,
-  input  logic [3:0]  core_rdata
+  input  logic [4:0]  core_rdata
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5252_4301;
@@ -101,7 +101,7 @@
     respond_data = '0;
     respond_error = 1'b0;
     if (core_done) begin
-      respond_data = core_write ? '0 : {28'd0, core_rdata};
+      respond_data = core_write ? '0 : {27'd0, core_rdata};
     end else if (!select_core) begin
       respond_error = ~select_id & ~select_scratch;
       if (!apb_pwrite && select_id) begin
@@ -162,7 +162,7 @@
     if (core_start) begin
       core_write <= apb_pwrite;
       core_control <= apb_paddr[2];
-      core_wdata <= apb_pwdata[3:0];
+      core_wdata <= apb_pwdata[4:0];
     end
   end
 
--- a/rtl/top/rrc_register_block.sv
+++ b/rtl/top/rrc_register_block.sv
@@ -10,9 +10,9 @@
   input  logic             request,
   input  logic             write,
   input  logic             control,
-  input  logic [3:0]       wdata,
+  input  logic [4:0]       wdata,
   output logic             acknowledge,
-  output logic [3:0]       rdata,
+  output logic [4:0]       rdata,
   output logic             in_reset,
 
   // Events
@@ -98,16 +98,19 @@
   logic ecc_corr;
   logic ecc_uncorr;
   logic row_cancel;
+  logic ring_full;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       ecc_corr <= 1'b0;
       ecc_uncorr <= 1'b0;
       row_cancel <= 1'b0;
+      ring_full <= 1'b0;
     end else begin
       ecc_corr <= corrected_event | (ecc_corr & ~(status_write & wdata[0]));
       ecc_uncorr <= uncorrectable_event | (ecc_uncorr & ~(status_write & wdata[1]));
       row_cancel <= cancel_event | (row_cancel & ~(status_write & wdata[2]));
+      ring_full <= page_waiting | (ring_full & ~(status_write & wdata[4]));
     end
   end
 
@@ -170,7 +173,7 @@
     if (rst) begin
       rdata <= '0;
     end else if (access) begin
-      rdata <= control ? {inject_bank, inject} : {page_waiting, row_cancel, ecc_uncorr, ecc_corr};
+      rdata <= control ? {1'b0, inject_bank, inject} : {ring_full, page_waiting, row_cancel, ecc_uncorr, ecc_corr};
     end
   end
 
--- a/rtl/top/rrc_top.sv
+++ b/rtl/top/rrc_top.sv
@@ -427,9 +427,9 @@
   logic             core_request;
   logic             core_write;
   logic             core_control;
-  logic [3:0]       core_wdata;
+  logic [4:0]       core_wdata;
   logic             core_acknowledge;
-  logic [3:0]       core_rdata;
+  logic [4:0]       core_rdata;
   logic             page_wait;
   logic [BANKS-1:0] inject_valid;
   logic [BANKS-1:0] inject_double;
