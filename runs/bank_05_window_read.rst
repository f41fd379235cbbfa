Window read past the last entry
===============================

With HAZARD_DEPTH 20 the window identifiers are 5 bits wide, and the
window read indexed the 20 entries directly. The equivalence run of CI
then ended without an answer on the placed partition and on the
synthesized one alike (commit 2416039)::

    diagnosis: points that differ, with registers paired by name or behaviour (410):
      u_trigger_sram0.u_macro.we_in, u_trigger_sram0.u_macro.ce_in, ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

An identifier of 20 to 31 reads outside the array, which leaves the read
undefined in the RTL. No reachable state makes such an identifier (a
lookup hits at most one entry, and a free entry is below 20), but the proof
starts from any state. Run with the golden's undefined values taken as
don't-care, the same job proved equivalence in 5 s, which confirmed the
cause. At depths 8 and 16 the identifiers cover the array exactly, so the
run had passed before.

The read now goes through a table of 32 entries whose entries past the
last one are zero, so every identifier reads a defined value, and the
proof runs with undefined golden values kept free as before.

=======================================  ==========  ==========
figure                                   before      after
=======================================  ==========  ==========
equivalence of the placed partition      no answer   equivalent, 3.6 s
partition synthesized                    18,055      18,110
partition as placed                      21,149      21,239
spine as placed                          18,312      18,146
all levels as placed                     102,908     103,102
partition routed setup / hold (flow)     +51.2 / +15.9   +48.3 / +17.2 ps
=======================================  ==========  ==========

An index compare for each entry was tried first and added 820 placed
cells, so the zero-padded table was kept. The outline and pin places are
unchanged.
