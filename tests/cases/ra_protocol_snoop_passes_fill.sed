# Let the home snoop a line while its CompData is still on the link
s/^  SNOOP_BEHIND_FILL : 1;/  SNOOP_BEHIND_FILL : 0;/
