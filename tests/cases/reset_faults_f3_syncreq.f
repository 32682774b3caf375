+case=f3_syncreq
