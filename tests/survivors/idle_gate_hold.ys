# the kit cells and macros are black boxes with free outputs
delete t:$dff t:AO22x1_ASAP7_75t_R t:ICGx1_ASAP7_75t_R t:fakeram_256x128 t:fakeram_256x64

log idle gate step: activity split
sat -prove activity_split 1 -verify

log idle gate step: invariant
sat -set invariant 1 -prove invariant_next 1 -verify

# without a model here the hold proof below would be vacuous
log idle gate step: constraints met
sat -set core_rst 0 -set test_mode 0 -set scan_en 0 -set op_valid 0 -set fire_credit 0 -set state_activity 0 -set invariant 1 -set wake 1 -set core_pending 1

log idle gate step: hold
sat -set core_rst 0 -set test_mode 0 -set scan_en 0 -set op_valid 0 -set fire_credit 0 -set state_activity 0 -set invariant 1 -prove hold_ok 1 -verify -show hold_terms
