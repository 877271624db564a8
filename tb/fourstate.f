-f tb/msc_tb.f
+test=reset
+seed=1
