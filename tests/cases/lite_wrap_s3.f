+case=wrap
+seed=3
+start_word=451
+stall_words=300
+reset=atb
