==============================================================
ir4: more M5 straps over the register files, on full3's layout
==============================================================

full3so's worst drop sits at the register files of the transform's bank
sets (set B, bank 2: VDD 14.11 mV, VSS 14.01 mV against 14.0 mV), about
4 mV below the worst standard cell (10.2 mV), so the macro path (M4 bars,
V4, the macro M5 straps and their stacks) takes the rest. The register
files have four strap pairs per 10.8 um band pitch today
(``PDN_MACRO_PAIRS``), and pairs that fall into an M7 band get no stack.

The trial added one more pair between every two existing pairs over all
eight register files (pitch 2.7 um, shifted by half a pitch, as a macro
grid of pdngen with M4-M5 and M5-M8 connections) to a copy of full3's final
database, and ran the sign-off's drop analysis on it::

   signoff run signoff/prach_detector.toml -j 4 --only power,ir -D flow=<copy> --out <own folder>

On a routed database most of the new stacks found their M6 and M7 tracks
taken by signal wires (PDN-0110, no via inserted), so most new straps join
only the M4 bars. The signal wires under the new straps were not removed,
so this layout is not clean and serves the drop analysis only.

.. list-table:: worst drop, u_transform.u_set_b.u_bank_2.u_macro
   :header-rows: 1

   * - layout
     - VDD
     - VSS
   * - full3so (four pairs per band pitch)
     - 14.11 mV, 2.016%
     - 14.01 mV, 2.001%
   * - ir4 (eight pairs, new ones mostly without stacks)
     - 13.87 mV, 1.98%
     - 13.97 mV, 1.996%

The sign-off check then passes on both rails, with little margin on VSS.
Built with the grid, before routing, the new pairs would also get their
stacks outside the bands. The change for the next layout is therefore
eight pairs per band pitch over the register files
(``PDN_MACRO_PAIRS``), judged at placement for routability over the bank
sets, since the straps then take about two thirds of M5 above them. It was
not put into run rel2, which had passed the grid stage when this trial
ended.
