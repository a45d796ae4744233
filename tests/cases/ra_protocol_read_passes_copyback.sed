# Hold a read only for the victim it was allocated with
s/^  READ_WAITS_FOR_WAY_COPYBACK : 1;/  READ_WAITS_FOR_WAY_COPYBACK : 0;/
