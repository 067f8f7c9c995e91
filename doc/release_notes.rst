Utena-SPM release notes
=======================

Release 1.0
-----------

Release 1.0 is the first hand-off of ``utena_spm`` to chip integration: the
RTL frozen at commit 035f88a, the routed layout R17 and its views. The
release run R24 is ``make release`` in a fresh clone of commit 3c6c09e,
under the release bars, which allow nothing open. It gave ``SIGNOFF PASS
utena_spm: 30 passed``, with every project script passing, in 22 minutes.
Nothing is open in ``signoff/pending``. Release 1.0 is named by commit
3c6c09e, and the commits up to 3638475 add only its records. The acceptance table is in the integration notes
(Utena-SPM integration notes, Acceptance).

Known limits
~~~~~~~~~~~~

- ``STATUS`` bit 2 reads "intakes may pop". The store also holds pops while
  the oldest waiting word is 126 cycles old, to keep its 8-bit arrival stamps
  exact, so the bit can be 0 with both links up and the engine idle for a
  moment (Utena-SPM interface, Registers).
- A left and right pair whose second event would move the scrubber time is
  split into two slots. Where time moves by a tick every few hundred cycles,
  far faster than real sensors, the rate then drops below one pair per four
  cycles. The test cases do not plan such traffic.
- Builds at DPC 2, 4 and 8 are tested. DPC 3, 5, 6 and 7 were not built.
- The SRAM view is typical-only and the PHY's three views carry the same
  figures, so sign-off derates both by 10% at every corner. Timing through
  them, power and the static drop are estimates on those views.
- Hold margins are under 10 ps at FF: 8.7 ps in both modes, on the left PHY's
  ``lane_ctrl[5]`` pin. A chip's flat timing may read the block's own hold
  paths a few ps worse.
- The static drop is 1.91% of VDD at one clock buffer where a row ends
  beside left bank 4, against the limit of 2%, with the bump plan given in
  the integration notes. Another bump plan needs the drop judged again.
- ``clk`` insertion at the registers is 464.1 ps at SS, against the
  specification's aim of 470 ps.
- Three mutants survive (6, 91 and 107 of the sign-off draw): the left
  scrubber's free-cycle choice, the right pass's last address, and a
  time-high word taken while the slots may not run. No case within the port
  rules shows any of them (Utena-SPM verification plan, Mutants).
- The layout has 158,177 markers in DRC rules that stock blocks of the
  platform break as well (83,768 of them V7.M8.AUX.2 at the M8 mesh's cuts).
  Sign-off does not judge these rules.
- Chip-level use of the views (the abstract's M8 and M9 pins, the timing
  models in a chip's own timing) was not tried beyond the read-back in
  ``make handoff``. Capture patterns and test coverage of the scan chains
  were not run.
