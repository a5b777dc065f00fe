# Metal-only fixes, each made on a patched copy of the project
#
# A fix is a folder under eco/: its RTL and testbench changes as patches, and
# cells.eco, the rewiring of spares and existing cells for eco-metal. The
# project's own rtl/, tb/ and model/ stay as released.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_FIX ?= trial
ECO_COPY = $(ECO_ROOT)/build/eco/$(ECO_FIX)
ECO_RELEASED ?= $(ECO_ROOT)/build/flow/results/asap7/greenstone_pf/base
ECO_CHECKS = frozen,equiv,rtl,gatesim,timing,routing,drc,lvs

.PHONY: eco-copy eco-fix eco-fix-bad

# Sources without build/ and .git, the patches applied, and the released
# database as the copy's base
eco-copy:
	test -s $(ECO_RELEASED)/6_final.odb
	test -s $(ECO_ROOT)/eco/$(ECO_FIX)/cells.eco
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/src $(ECO_COPY)/build/flow/results/asap7/greenstone_pf/base
	tar -C $(ECO_ROOT) --exclude=./build --exclude=./.git -cf - . | tar -C $(ECO_COPY)/src -xf -
	ln -s ../build $(ECO_COPY)/src/build
	for patch in $(sort $(wildcard $(ECO_ROOT)/eco/$(ECO_FIX)/*.patch)); do \
	  patch -d $(ECO_COPY)/src -p1 -s < $$patch || exit 1; \
	done
	cp $(ECO_RELEASED)/6_final.odb $(ECO_RELEASED)/6_final.sdc $(ECO_COPY)/build/flow/results/asap7/greenstone_pf/base/

# The fix, then its sign-off against the released layout
eco-fix: eco-copy
	$(MAKE) -C $(ECO_COPY)/src --no-print-directory eco-metal-synth
	$(MAKE) -C $(ECO_COPY)/src --no-print-directory eco-metal ECO_METAL_PATCH=eco/$(ECO_FIX)/cells.eco
	cd $(ECO_COPY)/src && signoff run signoff/greenstone_pf_metal.toml --only $(ECO_CHECKS) \
	  --out build/signoff/eco_$(ECO_FIX) -j $(JOBS)

# A fix that the spares cannot take, carried through by adding the cells it
# lacks: frozen must fail on the base layers.
eco-fix-bad:
	$(MAKE) --no-print-directory eco-copy ECO_FIX=overflow
	$(MAKE) -C $(ECO_ROOT)/build/eco/overflow/src --no-print-directory eco-metal \
	  ECO_METAL_PATCH=eco/overflow/cells.eco ECO_METAL_ALLOW_BASE_CHANGE=1
	mkdir -p $(ECO_ROOT)/build/eco/overflow/build/signoff
	cd $(ECO_ROOT)/build/eco/overflow/src && \
	  { signoff run signoff/greenstone_pf_metal.toml --only frozen --out build/signoff/eco_overflow -j $(JOBS); true; } \
	  | tee build/signoff/eco_overflow.log
	grep -q '^FAIL *frozen' $(ECO_ROOT)/build/eco/overflow/build/signoff/eco_overflow.log
