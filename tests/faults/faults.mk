# Database faults for the sign-off: make -f tests/faults/faults.mk odb SCRIPT=FILE DATABASE=FILE
include tools/tools.mk

.PHONY: odb

# Every NAME=VALUE of the command line reaches the script as an environment variable
odb:
	$(LAYOUT) $(SCRIPT)
