# Home writes the data of every CopyBack into memory
s/^  HOME_DROPS_STALE_COPYBACK : 1;/  HOME_DROPS_STALE_COPYBACK : 0;/
