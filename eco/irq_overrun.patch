The interrupt also rises on SAMPLE_OVERRUN, under the same IRQ_ENABLE as
DONE, so that the host learns of dropped pairs without polling STATUS.

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -249,7 +249,7 @@
             irq  <= 1'b0;
         end else begin
             done <= done_flag;
-            irq  <= done_flag & irq_enable;
+            irq  <= (done_flag | overrun) & irq_enable;
         end
     end
 
