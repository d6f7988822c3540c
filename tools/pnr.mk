LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad

# $(call run_layout,ENVIRONMENT,SCRIPT,LOG)
run_layout = @mkdir -p $(dir $(3)) && echo "layout: $(2)" && \
	env $(1) $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }

# $(call run_picture,ENVIRONMENT,SCRIPT,LOG)
run_picture = @mkdir -p $(dir $(3)) && echo "picture: $(2)" && \
	env QT_QPA_PLATFORM=offscreen $(1) $(PICTURE_TOOL) -exit $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }

# hooks that read the router's own messages
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

.PHONY: test-layout-hooks
test-layout-hooks:
	$(LAYOUT_TOOL) -no_init -exit tools/test_layout_hooks.tcl
