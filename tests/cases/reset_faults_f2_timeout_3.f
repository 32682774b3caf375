+case=f2_timeout_3
+close=timeout
+offset=3
