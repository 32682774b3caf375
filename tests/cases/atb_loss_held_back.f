+case=held_back
+partial=9
+full_at_reset=0
+held_blocks=3
+read_hclk=40
