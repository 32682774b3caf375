+case=wrap
+start_word=322
+stall_words=400
