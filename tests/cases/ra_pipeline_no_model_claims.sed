# Issue model operations without their ready claims
s/^  MODEL_CLAIMS : 1;/  MODEL_CLAIMS : 0;/
