# Hand-off views of every level: GDS, abstract, netlist, Liberty and SPEF at each
# corner, and the SDC of each mode, in build/views/LEVEL. Each corner and mode has
# a session of its own.

.PHONY: views

# (level, build folder, design, views that the level reads)
define handoff
build/views/$(1)/$(3)_slow.lib build/views/$(1)/$(3)_slow.spef &: $(2)/6_final.odb flow/stages/handoff.tcl $(4)
	$$(call openroad_stage,$(1),handoff,CORNER=ss,_slow)

build/views/$(1)/$(3)_typical.lib build/views/$(1)/$(3)_typical.spef &: $(2)/6_final.odb flow/stages/handoff.tcl $(4)
	$$(call openroad_stage,$(1),handoff,CORNER=tt,_typical)

build/views/$(1)/$(3)_fast.lib build/views/$(1)/$(3)_fast.spef &: $(2)/6_final.odb flow/stages/handoff.tcl $(4)
	$$(call openroad_stage,$(1),handoff,CORNER=ff,_fast)

build/views/$(1)/$(3)_func.sdc: build/views/$(1)/$(3)_slow.spef
	$$(call openroad_stage,$(1),handoff,MODE=func,_func)

build/views/$(1)/$(3)_shift.sdc: build/views/$(1)/$(3)_slow.spef
	$$(call openroad_stage,$(1),handoff,MODE=shift,_shift)

build/views/$(1)/$(3).v: $(2)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/$(3).gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

views-$(1): $(addprefix build/views/$(1)/$(3),.gds .lef .v _slow.lib _typical.lib _fast.lib \
  _slow.spef _typical.spef _fast.spef _func.sdc _shift.sdc)
endef
$(eval $(call handoff,lre_engine,$(ENGINE),lre_engine,))
$(eval $(call handoff,lre_engine_eco,$(ENGINE_ECO),lre_engine,))
$(eval $(call handoff,lre_array,$(TOP),lre_array,$(ENGINE_VIEWS)))
$(eval $(call handoff,lre_array_eco,$(TOP_ECO),lre_array,$(ENGINE_ECO_VIEWS)))

# Abstracts: the engine's from its views stage, a top's written beside its slow model
build/views/lre_engine/lre_engine.lef: $(ENGINE)/views/lre_engine.lef
	mkdir -p $(@D)
	cp $< $@

build/views/lre_engine_eco/lre_engine.lef: $(ENGINE_ECO)/views/lre_engine.lef
	mkdir -p $(@D)
	cp $< $@

build/views/lre_array/lre_array.lef: $(TOP)/6_final.odb flow/stages/handoff.tcl $(ENGINE_VIEWS)
	$(call openroad_stage,lre_array,handoff,ABSTRACT=1,_abstract)

build/views/lre_array_eco/lre_array.lef: $(TOP_ECO)/6_final.odb flow/stages/handoff.tcl $(ENGINE_ECO_VIEWS)
	$(call openroad_stage,lre_array_eco,handoff,ABSTRACT=1,_abstract)

.PHONY: views-lre_engine views-lre_engine_eco views-lre_array views-lre_array_eco
views: views-lre_engine views-lre_array views-lre_engine_eco views-lre_array_eco
