+case=f2_flush_3
+close=flush
+offset=3
