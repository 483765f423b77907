-y rtl/lib
-y rtl/mac
+libext+.sv
tb/models/fakeram7_64x256.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/mac/sce_mac_tb.sv
