+case=full_at_reset
+partial=2
+full_at_reset=1
+held_blocks=0
+read_hclk=8
