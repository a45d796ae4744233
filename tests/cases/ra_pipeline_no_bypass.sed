# Compare the tag lookups against the macros only
s/^  BYPASS : 1;/  BYPASS : 0;/
