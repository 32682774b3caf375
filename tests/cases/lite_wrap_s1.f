+case=wrap
+seed=1
+start_word=322
+stall_words=400
+reset=none
