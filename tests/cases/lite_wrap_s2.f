+case=wrap
+seed=2
+start_word=97
+stall_words=480
+reset=core
