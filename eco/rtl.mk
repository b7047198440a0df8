# patched copies of the rtl
# rtl/ stays the frozen release 1.1 source. Each later release applies its
# patches in order to a copy under build/rtl, which its design files name.
RTL_PATCHED = $(BUILD)/rtl
RTL_PATCHES_1.2 = eco/rule2.patch
RTL_PATCHES_1.3 = eco/rule2.patch eco/drop_reason.patch
RTL_1.2 = $(RTL_PATCHED)/1.2
RTL_1.3 = $(RTL_PATCHED)/1.3
RTL_PATCHED_1.2 = $(RTL_1.2)/merino_select.v
RTL_PATCHED_1.3 = $(RTL_1.3)/merino_select.v $(RTL_1.3)/merino_slice.v

# rtl_copy: release
define rtl_copy
$$(RTL_PATCHED_$(1)): $$(RTL_$(1))/.done

$$(RTL_$(1))/.done: $$(RTL_PATCHES_$(1)) rtl/merino_select.v rtl/merino_slice.v
	@rm -rf $$(@D).new
	@mkdir -p $$(@D).new/rtl
	cp rtl/merino_select.v rtl/merino_slice.v $$(@D).new/rtl/
	for patch in $$(RTL_PATCHES_$(1)); do patch --quiet --forward --batch -d $$(@D).new -p1 < $$$$patch || exit 1; done
	@mkdir -p $$(@D)
	@for file in merino_select.v merino_slice.v; do cmp -s $$(@D).new/rtl/$$$$file $$(@D)/$$$$file || cp $$(@D).new/rtl/$$$$file $$(@D)/; done
	@rm -rf $$(@D).new
	@touch $$@
endef
$(foreach release,1.2 1.3,$(eval $(call rtl_copy,$(release))))

.PHONY: rtl-patched
rtl-patched: $(RTL_PATCHED_1.2) $(RTL_PATCHED_1.3)
