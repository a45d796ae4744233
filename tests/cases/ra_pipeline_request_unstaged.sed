# Read a buffered request from the line buffer at its load edges
s/^  REQUEST_STAGED : 1;/  REQUEST_STAGED : 0;/
