+case=f2_flush_7
+close=flush
+offset=7
