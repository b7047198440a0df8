# content stamps
# A stage depends on the stamp of its inputs, and the stamp is rewritten only
# when their content changes, so a new date alone never redoes a stage.
define content_stamp
@mkdir -p $(dir $(1))
@for input in $(2); do test -e $$input || { echo "FAIL $$input, an input of $(1), is missing"; exit 1; }; done
@cat $(2) | md5sum > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Python of the project's scripts
# The patch derivation needs numpy, which the Python with the KLayout module has.
PYTHON = $(or $(PYTHON_EXE),python3)
