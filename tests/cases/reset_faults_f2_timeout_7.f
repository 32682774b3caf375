+case=f2_timeout_7
+close=timeout
+offset=7
