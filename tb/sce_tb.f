-y rtl/lib
-y rtl/lane
-y rtl/mac
-y rtl/top
+libext+.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x256.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/sce_tb.sv
tb/lane_checks.sv
tb/mac_checks.sv
