# Keep a delivering entry whose delivery the emulator reset dropped
s/^  ORPHAN_DELIVERING_FREES : 1;/  ORPHAN_DELIVERING_FREES : 0;/
