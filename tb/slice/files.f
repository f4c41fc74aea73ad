rtl/dpu_pkg.sv
rtl/dpu_slice_pkg.sv
-y rtl
-y tb/macros
+libext+.sv
+incdir+rtl
tb/slice/dpu_slice_ref_pkg.sv
tb/slice/dpu_slice_tb.sv
