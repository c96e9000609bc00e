--- a/rtl/frd_regs.sv
+++ b/rtl/frd_regs.sv
@@ -195,7 +195,7 @@
       axi_bresp  <= OKAY;
     end else if (write_fire && !write_load) begin
       axi_bvalid <= 1'b1;
-      axi_bresp  <= (write_kind == KIND_NONE || write_kind == KIND_LOAD_DATA || (write_kind == KIND_RUN && run_refused)) ? SLVERR : OKAY;
+      axi_bresp  <= (write_kind == KIND_LOAD_DATA || (write_kind == KIND_RUN && run_refused)) ? SLVERR : OKAY;
     end else if (load_complete && ld_write) begin
       axi_bvalid <= 1'b1;
       axi_bresp  <= OKAY;
@@ -212,7 +212,7 @@
       axi_rdata  <= '0;
     end else if (read_fire && !read_load) begin
       axi_rvalid <= 1'b1;
-      axi_rresp  <= (read_kind == KIND_NONE || read_kind == KIND_LOAD_DATA) ? SLVERR : OKAY;
+      axi_rresp  <= (read_kind == KIND_LOAD_DATA) ? SLVERR : OKAY;
       axi_rdata  <= (read_kind == KIND_LOAD_DATA) ? 32'd0 : read_value;
     end else if (load_complete && !ld_write) begin
       axi_rvalid <= 1'b1;
@@ -237,7 +237,7 @@
   always_comb begin
     read_value = '0;
     case (read_kind)
-      KIND_ID:        read_value = 32'h4652_4401;
+      KIND_ID:        read_value = 32'h4652_4402;
       KIND_CONFIG:    read_value = {16'h0000, 8'hFF, 4'h0, 4'(LANES)};
       KIND_SCRATCH:   read_value = scratch;
       KIND_RUN:       read_value[LANES-1:0] = cfg_run;
