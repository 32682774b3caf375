+case=after_reset
+partial=5
+full_at_reset=0
+held_blocks=0
+read_hclk=8
