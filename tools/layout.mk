LAYOUT_TOOL := laypnr
TOOL_VERSIONS += $(shell $(LAYOUT_TOOL) -version)

# $(call layout,SETTINGS,SCRIPT,LOG): one stage of the layout flow
define layout
	@mkdir -p $(dir $(3))
	env $(1) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
	@grep -h "^[0-9a-z_]*: wns\|^floorplan check" $(3) || true
endef
