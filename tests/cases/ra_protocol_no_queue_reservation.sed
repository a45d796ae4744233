# Return SNP credits without reserving a model queue item
s/^  SNOOP_CREDIT_RESERVES : 1;/  SNOOP_CREDIT_RESERVES : 0;/
