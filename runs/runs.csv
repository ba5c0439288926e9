run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
first_synthesis,36162a2+,synthesis,-0.305,-142.5,,,,18177,106610,"NUM_CLIENTS 32 at the slow corner, ideal clocks before repair. The layout estimate meets 1.0 ns with 1 ps to spare. Proved equal to the RTL, which was not yet committed."
trial_fence,0a2ec5b+,placement,-0.212,-0.766,-0.006,30643,,22941,138759,"Earlier trial netlist (124,348 cells). Channels fenced for headers and valid bits; header read-out split from its registers, channels overflowed. Recorded in Trial placement: what the macro channels hold."
trial_open,0a2ec5b+,placement,-0.049,-1.415,-0.006,426,,22933,138721,"Same netlist, channels for pins and hold buffers only. Worst path in the overhead CRC. Recorded in Trial placement: what the macro channels hold."
trial_open_seed2,0a2ec5b+,placement,-0.038,-1.067,-0.006,303,,22942,138903,"As trial_open with placement seed 2."
synth1_fixed,0a2ec5b+,placement,-0.016,-0.016,-0.006,295,,20717,116341,"First synthesis netlist, macro pairs at fixed shares 0.39 and 0.71 of the core width. Recorded in Trial placement: region widths by content."
synth1_content,0a2ec5b+,placement,0.007,0.0,-0.006,621,,20721,116546,"Same netlist, regions sized by the area of their cells, pairs at 0.47 and 0.73. Recorded in Trial placement: region widths by content."
synth2_d62,b3982d4+,placement,-0.051,-0.055,-0.006,1103,,22579,130352,"Second synthesis (118,087 cells), target density 0.62, four sites of ECO padding. Decode to bank entry select missed. Recorded in Placement of the second synthesis: target density and ECO padding."
synth2_d62_pad2,b3982d4+,placement,-0.048,-0.517,-0.006,1088,,22591,130135,"As synth2_d62 with two sites of ECO padding. Rate adapter reservation and sequencer pad counter missed."
synth2_d70,b3982d4+,placement,-0.003,-0.003,-0.006,565,,22420,128840,"Target density 0.70, four sites of padding; the flow's settings. One endpoint in the rate adapter reservation misses by 3.2 ps. Floorplan check passes."
cts_gated_leaf,71e6d73+,clock tree,0.018,0.0,0.009,,,24123,144232,"Chains stitched by location, macro clock pins on the nearest leaf, which was gated. Discarded. Recorded in First clock tree: stitched chains, macro clocks and shift hold."
cts_first,71e6d73+,clock tree,0.022,0.0,0.010,,,24211,145141,"Macro clock pins on the nearest ungated leaf, north macros 115 ps after the register mean; 12,788 shift hold buffers on chain hops. Estimated wires, worst of slow and fast."
groute_first,71e6d73+,global route,,,,740,,24211,145141,"Overflow on 728 gcell edges, 646 of 740 tracks horizontal, around the west macro pair of the north row; detailed route not started. Recorded in First global route: overflow over the west macro pair."
ci_place,bc59be0,placement,-0.0186,-0.0484,-0.006,,,22437,127066,"Placement of commit bc59be0 in a clean CI checkout (116,689 synthesized cells at NUM_CLIENTS 32), the flow settings of synth2_d70. Worst path in the ingress grant logic (hit_small to tokens). Floorplan check passes; proved equal to the RTL. Pictures in doc/images."
ci_place_24,10d6ad3,placement,0.0031,0.0,-0.006,,,21126,117719,"Placement of commit 10d6ad3 (NUM_CLIENTS 24, 108,409 synthesized cells) in a clean CI checkout, the flow settings of synth2_d70. Setup met at the slow corner with estimated wires; worst path from the CSR watermarks into the rate adapter. Floorplan check passes; proved equal to the RTL. Pictures in doc/images."
store_free,bf83f6a+,placement,-0.0152,-0.0152,-0.0063,783,,,117855,"Synthesis of 107,762 cells and 23,232 registers, slot banks placed freely. Estimate 773 gcell edges over by 783 tracks, all horizontal over the north-west macro pair, where the east banks' write data cross it. Recorded in North-west overflow: store stages held at their macros."
store_whole_banks,bf83f6a+,placement,-0.4751,-74.892,,,,,121998,"Each whole bank in an inclusive region by its macro. The write queues leave the distributor and the reservation logic; rejected. Recorded in North-west overflow: store stages held at their macros."
store_regions,bf83f6a+,placement,-0.0291,-0.1249,0.0016,182,,,117963,"Only the store stage of each bank (162 cells) in a region in front of its macro, queues free. Estimate 176 edges over, in the centre band; worst path in u_ingress.u_reserve.bound_part. Kept. Recorded in North-west overflow: store stages held at their macros."
cts_arrival_bins,bf83f6a+,clock tree,0.0259,0.0,0.010,,,,133758,"On store_regions. Chains ordered by 10 ps bins of leaf arrival; 12,780 functional hold cells, 5,633 hold strings ending on scan inputs. Macros +25 to +74 ps after the register mean at the slow corner. Superseded. Recorded in Clock tree: chains in tree order and a buffer for each macro."
cts_tree_order,bf83f6a+,clock tree,0.0188,0.0,0.010,,,,126223,"On store_regions. Chains in depth-first leaf order, a BUFx12 for each macro fed from the net nearest its store registers' arrival. 5,309 hold buffers, 290 of them on strings to scan inputs only; macros -11.7 to +24.7 ps from the register mean at the slow corner. Estimated wires. Recorded in Clock tree: chains in tree order and a buffer for each macro."
groute_store_regions,bf83f6a+,global route,,,,427,,,126223,"On cts_tree_order, flat adjustment 0.25. 409 gcell edges over by 427 tracks, all horizontal, in the centre band and at the CSR region's east edge; stopped. Recorded in North-west overflow: store stages held at their macros."
place_bank_pad1,bf83f6a+,placement,-0.0334,-0.2365,-0.0061,32,,,118619,"One site of padding each side of every slot bank cell, CSR region {0.03 0.03 0.22 0.40} of the core. Kept. Recorded in North-west overflow: store stages held at their macros."
groute_bank_pad1,bf83f6a+,global route,,,,236,,,126863,"On the tree of place_bank_pad1 (setup and hold +10.0 ps), flat adjustment 0.25. 232 gcell edges over by 236 tracks; stopped. Recorded in North-west overflow: store stages held at their macros."
place_bank_pad2,bf83f6a+,placement,-0.1405,-0.714,,154,,,120132,"Two sites of bank padding. Rejected. Recorded in North-west overflow: store stages held at their macros."
groute_bank_pad2,bf83f6a+,global route,,,,430,,,128230,"On the tree of place_bank_pad2 (setup +18.3 ps, mean arrival 399.2 ps at the slow corner). 419 gcell edges over by 430 tracks. Rejected. Recorded in North-west overflow: store stages held at their macros."
groute_layer_adjust,bf83f6a+,global route,,,,0,,,126863,"Global route alone of the tree of place_bank_pad1 with M2 at 0.25 and M3-M7 at 0.10: no overflow, against 244 tracks with the flat 0.25. Taken as the route stage's setting. Recorded in North-west overflow: store stages held at their macros."
droute_offtrack,bf83f6a+,detailed route,0.0106,,0.0082,0,,,128241,"Global route clean with M2 0.25 and M3-M7 0.10; detailed route stopped at once, no access point on the 840 signal pins of the north macros, 18 nm off the M4 tracks. Core now in steps of eight rows. Recorded in First detailed route: macro pins on the track grid."
groute_rows8,bf83f6a+,global route,,,,1,,,,"648 rows; placement -2.2 ps, tree +29.2 ps on 125,655 cells. 1 gcell edge over by 1 track before and after repair (1,536 buffers), none in fresh routes; guides now from a global route in a session of its own. Recorded in First detailed route: macro pins on the track grid."
droute_east_pair,bf83f6a+,detailed route,,,,0,1579,,,"Guides from a fresh global route. 1,579 M4 violations left after 7 rounds, all at the east macro pair's pin edges against the macros' own supply stripes; every macro moved to the west pair's phase of the M5 tracks. Recorded in First detailed route: macro pins on the track grid."
groute_rephased,bf83f6a+,global route,0.0042,0.0,0.010,1,,,127647,"Macros re-phased. Route after repair and the guides' route 1 gcell edge over by 1 track; M3-M7 adjustment lowered to 0.05. Recorded in First detailed route: macro pins on the track grid."
final_first,bf83f6a+,final,0.023,0.0,0.0088,0,0,22300,127775,"Run of record: routed with 0 violations and 0 antenna faults, 178,405 fill cells, 0 rule violations after fill, GDS written. Worst hold on apb_clk at the fast corner; both corners on one extraction. Recorded in First detailed route: macro pins on the track grid."
final_frozen,363fe25,final,0.0090,0.0,0.0106,7,0,24451,144883,"Frozen RTL (e83d5a4) routed with every row filled, slew repaired with scan_en free, a buffer on every port and the scan outputs gated by scan_en. Guides 7 gcell edges over by one track each, at the west edge of the CSR region, resolved by the detailed router: 0 violations, 0 rule violations after fill, 191,349 fill cells. Both corners from the flow's extraction. Die 260.766 x 185.760 um."
place_frozen,44bb948,placement,-0.1048,-2.3052,-0.0063,,,,132813,"Placement of the frozen RTL (e83d5a4) on the outline fixed at freeze, estimated wires and ideal clocks. Worst path in the ingress grant logic (u_reserve.pointer to hit_sw, 19 cells), beyond the -50 ps bar that the trial netlist met; the tree's repair and routing of the same netlist reach +9.0 ps (final_frozen)."
groute_no_remap,0fdec43+,global route,-0.0448,,0.0090,11,,,,"Trial on the frozen RTL: setup repair after the tree and after global routing with no pin swaps and no rebuilt logic, against the equivalence miss of one management FIFO. -44.8 ps after repair (-3.9 ps with rebuilt logic) and 10 gcell edges over by 11 tracks in the guides, so detailed routing did not start. Not kept."
final_no_remap,cfbfa9d+,final,-0.0061,-0.0270,0.0064,,0,,145274,"Trial on the frozen RTL: both setup repairs after the tree with no rebuilt logic (the router's own option), against the equivalence miss. Global route -25.3 ps, routed clean. Sign-off's equivalence still found the same 267 registers of the management FIFO, so rebuilt logic was not the cause. Not kept. Recorded in Equivalence miss: the chain tail after the clock tree."
timing_eco_margin20,cfbfa9d+,timing ECO,,,,,704,,,"Trial of the timing ECO on final_no_remap with a hold margin of 20 ps for every endpoint: 15,350 endpoints padded with 15,873 buffers and 704 violations left by the router. Rejected; the stage now pads only the input ports' paths."
final_chain_tail,e618993,final,0.0003,0.0,0.0106,16,0,24660,147337,"Frozen RTL with the chain tail fixed after the tree (netlist after the tree proved equal to the RTL). Guides 15 gcell edges over by 16 tracks, resolved by the detailed router: 0 violations. Timing ECO on the routed database: 2,520 hold buffers on the port paths, 5,417 nets routed again with 0 violations. 189,085 fill cells, 0 rule violations after fill. Both corners from the flow's extraction."
place_onehot_pointer,e618993+,placement,-0.1454,-5.081,,,,,,"RTL trial: the grant logic selects the calendar entry by a one-hot copy of the pointer. Worst path now from the calendar entries in the CSR to hit_sw. Not kept. Recorded in Placement of the frozen RTL: setup repair before the tree."
place_entry_ahead,e618993+,placement,-0.0502,-0.0592,,,,,,"RTL trial: the calendar entries under the pointer registered a cycle ahead. Worst path in the slot list builder (step to entry_q). Bench results unchanged. Not kept."
place_entry_ahead_step,e618993+,placement,-0.1237,-0.5308,,,,,,"RTL trial: as place_entry_ahead, and the slot list builder's entry selected by a one-hot step. Worst path moved to slot bank 2 (head to store_addr). Not kept."
place_setup_repair,c3f315f,placement,0.0344,0.0,-0.0063,509,,23403,132654,"Frozen RTL, setup repair after legalization in the placement stage: meets the -50 ps bar of the trial netlist. Same figure with 4 and 8 threads. The placement estimate has 417 gcell edges over by 509 tracks; the route stages clear it. Placed netlist proved equal to the RTL. Recorded in Placement of the frozen RTL: setup repair before the tree."
final_place_repair,c391da0,final,0.0018,0.0,0.0078,10,0,24617,146555,"Flow of c3f315f (placement setup repair) to GDS. Guides 10 gcell edges over by 10 tracks, routed with 0 violations. The routed database read -31.9 ps of setup; the timing ECO closed it with 529 cells (439 hold buffers on the port paths) and routed 888 nets again with 0 violations. 191,320 fill cells, 0 rule violations after fill."
final_grant_rules,cb537c4,final,0.0027,0.0,0.0102,2,0,25176,151634,"RTL change after freeze (2e6ecef: grant rules and a behind mark that waits for beats in flight) with the outline of the 47% rule for its netlist, 263.142 x 187.920 um. Placed setup +22.6 ps after the placement repair. Guides 2 gcell edges over by 2 tracks, routed with 0 violations. The routed database read +8.1 ps of setup and -44.0 ps of hold on the port paths; the timing ECO placed 2,959 hold buffers (3,944 cells new, resized or moved, 946 of them moved) and routed 5,626 nets again with 0 violations. 193,795 fill cells, 0 rule violations after fill. Both corners from the flow's extraction."
port_margins,99c3065,final,0.0079,0.0,0.0097,2,0,24932,148806,"Timing ECO with the constraints read after the extraction and the inputs timed 3.0 ps early instead of 50, on a copy of the droute result of final_grant_rules. The ECO placed 131 hold buffers instead of 2,959 (154 cells new or resized, none moved) and routed 286 nets again with 0 violations. 195,680 fill cells, 0 rule violations after fill. Sign-off slack check: +17.3 ps setup at SS, +9.1 ps hold at FF, management inputs +46.0 ps setup at SS (+30.9 before). Recorded in Timing ECO: port margins."
final_batch,c421cc2,final,0.0143,0.0,0.0100,0,0,24779,145546,"RTL batch after freeze in the fixed outline: pad fix of R25 (364e0fe), write order of R24 (b71d8a0) and the derived grant rule of R21 (6979c37); 124,897 synthesized cells, 47.60% utilization. Placed setup +22.1 ps. Global route 0 gcell edges over capacity, routed with 0 violations. The timing ECO with the per-clock port shift placed 366 hold buffers (425 cells new or resized, none moved) and routed 752 nets again with 0 violations. 198,614 fill cells. Both corners from the flow's extraction."
eco_layout,bab88c0,final,0.0143,0.0,0.0100,0,0,24788,145647,"Second revision as an ECO on the base's final database (base rebuilt from 9a2c1ec, figures as final_batch). Patch from the two synthesized netlists: 32 register inputs changed, 2 new flops, 190 new cells; 111 base cells removed, none moved; 352 nets routed again with 0 violations. Timing ECO: 20 hold buffers, 4 cells resized, 47 nets routed again with 0 violations. Worst paths are the base's; the new logic has +35.1 ps at SS. A first patch of 193 cells had +7.7 ps, through a copied AND5 where the final one uses the base's SLVT gate. Both corners from the flow's extraction. Recorded in Second revision: layout ECO on the base's routed database."
paced_tokens_synthesis,9a2c1ec+,synthesis,0.004,,,,,21272,129506,"RTL of runs/grant_rules/paced_tokens.diff (reader-paced tokens and spare offers), the flow's synthesis with four threads: 4,609 cells above the final_batch netlist, the grant choice 11,775 cells. WNS is the layout estimate of the synthesis. Not placed. Recorded in Grant derivation: further attempts."
credit_rate_synthesis,9a2c1ec+,synthesis,0.0108,,,,,21249,130035,"RTL of runs/grant_rules/credit_rate.diff (grants by credit at each client's calendar rate), the flow's synthesis with four threads: 25,964 registers, the grant choice 12,015 cells against 7,043. WNS is the layout estimate of the synthesis (in_client to a client's credit). Not placed. Recorded in Grant derivation: further attempts."
grid_macro_m7,ae7d096,final,0.0008,0.0,0.0108,0,0,25396,153680,"RTL of 680d36e with two more M7 supply pairs in the gap over each macro column, built at four threads. Setup +0.8 ps at SS and hold +10.8 ps at FF in the flow, the worst setup path in the rate adapter. Global route 0 gcell edges over capacity at every route, 0 router violations. The same flow at four threads before the grid change had +6.8 ps setup and +9.0 ps hold at its final stage and one gcell edge one track over at the guides. IR drop estimate at SS 1.20% VDD and 1.21% VSS with 139.7 mW (2.66% on both before). Both corners from the flow's extraction. Recorded in Static IR drop at the slow corner."
final_mends,d5f8205,final,0.0107,0.0,0.0095,0,0,25265,150059,"RTL of the batch of mends (writer position and own room at a switch, slot lists at 200G, flush of the calendar in use, management ready, 200G first-position write rule, grants for a behind client), three M7 supply pairs over each macro column, signal pins fixed from the committed pin order, built at eight threads. Synthesis 127,503 cells with an estimate 5 ps inside the clock; +24.9 ps after the placement's setup repair; 0 gcell edges over capacity at the first and repaired global routes, one edge one track over at the guides route (limit 20), 0 router violations; timing ECO 78 cells; +10.7 ps setup at SS and +9.5 ps hold at FF in the flow, 53% utilization. IR estimate at SS 1.42% VDD, 1.21% VSS with 139.3 mW. The second revision's ECO on it: 175 cells and 2 flops added, 104 removed, 0 moved, +10.7 ps and +9.6 ps. Recorded in Layout of the batch of mends."
final_mends_2,2c87647,final,0.0107,0.0,0.0107,0,0,25406,151899,"RTL of the second batch of mends (behind heavy owners held one after another, a PHY_MODE change at a segment boundary), built at eight threads from a clean checkout by make signoff; the final DEF is byte-equal to the one built in the working tree. Synthesis 128,672 cells with an estimate 50 ps over the clock (sw_valid to the reserve's second token candidate); +18.7 ps after the placement's setup repair; 0 gcell edges over capacity at the guides, first and repaired global routes, 0 router violations; timing ECO 121 cells; +10.7 ps setup at SS and +10.7 ps hold at FF in the flow, 53% utilization (48.41% by the scan netlist and macros). The second revision's ECO on it: 168 cells and 2 flops added, 128 removed, 0 moved, +10.7 ps and +10.7 ps. Recorded in Layout of the second batch of mends."
final_mends_3,5871dca,final,0.0078,0.0,0.0105,0,0,26477,163748,"RTL of the grant order and restart-jump mends (clients short of a beat give way to clients with a full beat, the held client as a last choice, a restart jump judged on the room it leaves), built at eight threads from a clean checkout by make signoff; a trial build of the same RTL gave a byte-equal final DEF. Synthesis 133,890 cells with an estimate 12 ps over the clock; +17.1 ps after the placement's setup repair; 0 gcell edges over capacity at the guides and after repair (one edge one track over at the first global route), 0 router violations; timing ECO 263 cells; +7.8 ps setup at SS and +10.5 ps hold at FF in the flow, 56% utilization. The second revision's ECO on it: 193 cells and 2 flops added, 119 removed, 0 moved, then a timing ECO of 1,058 cells (7 moved), +2.1 ps and +10.5 ps. Recorded in Layout of the grant order and restart-jump mends."
eco_proved,96593d1,ECO final,0.0020,0.0,0.0105,,0,26498,164084,"Second revision on the final database of final_mends_3 with every match of the patch cut proved in the base's layout, ECO stages at four threads. 193 cells and 2 flops added, 119 removed, one match refused (_3294_/Y, inverted in the layout); timing ECO 1,094 cells (4 moved); +2.0 ps setup at SS and +10.5 ps hold at FF in the flow; routed netlist proved equal to the patched RTL. Recorded in Second revision: a patch cut proved against the base's layout."
final_mends_4,ed430fb,final,0.0057,0.0,0.0138,1,0,26420,164206,"Trial of the Deletion bound (a deletion takes at most one round of the client's blocks), make -k all at eight threads in a clean clone; no whole sign-off run. Synthesis 134,603 cells with an estimate of +3.0 ps; +22.0 ps after the placement's setup repair; one gcell edge one track over capacity after repair and at the guides, 0 router violations; timing ECO 174 cells; +5.7 ps setup at SS and +13.8 ps hold at FF in the flow, 56% utilization. The second revision's ECO on it: 178 cells and 2 flops added, 105 removed, timing ECO 11 cells, +4.8 ps and +13.9 ps, both equivalence jobs EQUIVALENT. Recorded in Layout of the Deletion bound (trial)."
final_mends_5,fc4aba2,final,0.0162,0.0,0.0085,0,0,27490,168045,"Trial of write queues of ten entries and the two-level earliest-read choice, synthesis with the goal speed, make -k all at eight threads in a clean clone; no whole sign-off run. Synthesis 145,592 cells, period 913 ps by the estimate; 53.21% of the fixed core by the scan netlist and macros; +19.1 ps after the placement's setup repair; 0 gcell edges over capacity, 0 router violations; timing ECO 135 cells; +16.2 ps setup at SS and +8.5 ps hold at FF in the flow, 58% utilization. The second revision's ECO on it: 164 cells and 2 flops added, 119 removed, legalized within 97.7 um, timing ECO 201 cells, +25.0 ps and +8.5 ps, both equivalence jobs EQUIVALENT. Recorded in Layout of the deeper write queues (trial)."
eco_hookup,556efb9,ECO final,0.0162,0.0,0.0085,,0,27498,168103,"Second revision on the base of 556efb9 (same base layout as final_mends_5), make route gds views eco-gds eco-views eco-design-file at eight threads in a clean clone. New flops hung on leaf, scan enable and chain after legalization (switch_delay on leaf 492, 14.4 um from its neighbour); timing ECO repaired 13 slew and capacitance violations first, 25 cells new or resized; +16.2 ps setup at SS and +8.5 ps hold at FF in the flow, 0 slew or capacitance violations at the final stage; both equivalence jobs EQUIVALENT. Whole sign-off run of the revision (-j 4): SIGNOFF OPEN, 26 checks pass, +27.0 ps setup at SS, +7.6 ps hold at FF, clock-pin slew at most 32.1 ps at TT; mutants 18 of 30 and goals open. Recorded in Second revision: new flops hung after legalization, slew repair in the timing ECO."
final_mends_6,556efb9,final,0.0162,0.0,0.0085,0,0,27490,168045,"Base of the write queues of ten entries in a clean clone of 556efb9, make route gds views at eight threads; flow figures as final_mends_5 (135-cell timing ECO, +16.2 ps setup at SS, +8.5 ps hold at FF, 0 router violations). Thirteenth whole sign-off run (-j 4, --record): SIGNOFF OPEN, 25 checks pass, +27.4 ps setup at SS, +7.6 ps hold at FF, clock-pin slew at most 31.3 ps at TT, 118.3 mW, IR 1.09% VDD; mutants 18 of 30 (13 of 20 in control logic) and the throughput goal (407.84 Gb/s) open. Own checks all pass except make sweep (workload 93, 200g 99). Recorded in Second revision: new flops hung after legalization, slew repair in the timing ECO."
chained_first,f585fd5+,final,-0.0272,-1.515,0.0096,,0,28837,179238,"First version of the chained class (the chain test on the loop's decisions; not committed), synthesis at medium effort (148k cells, estimate 1,028 ps, the writer loop latest), make at eight threads. Placement -14.3 ps after repair, global route -32.0 ps; the final misses the clock. Record Chained class: layouts."
chained_medium,82c18e8,final,-0.0464,-16.244,0.0095,,0,,,"Chained class of 82c18e8, synthesis at medium effort: 148,432 cells, estimate 1,023 ps with fxs_reserve's grant loop latest. Placement -5.9 ps, global route -60.1 ps (bound_part to newest, 72.5 ps of clock skew between their leaves), 137-cell timing ECO; the final misses the clock. Record Chained class: layouts."
chained_high,aa21068,groute,,,,27,,,,"Synthesis at high effort: 146,359 cells, estimate 862 ps. Placement +17.5 ps; the global route overflowed in one row of gcells along the CSR region's north edge (21 edges, 24 tracks after repair, 27 at the guides against the limit of 20), so detailed routing was not started. Record Chained class: layouts."
chained_strip,743985a,final,0.0007,0.0,0.0097,20,0,28394,174642,"Half-density strip along the CSR region's north edge during global placement. Placement +19.8 ps; clock trees -43.0 ps, global route -42.2 ps (27 edges, 32 tracks after repair; guides 16 edges, 20 tracks); router 0 violations at -24.9 ps; timing ECO 174 cells to +1.1 ps; final +0.7 ps setup at SS, +9.7 ps hold at FF, TNS 0, clock skew 119.6 ps at SS. Record Chained class: layouts."
exact_pad4,da027df,place,,,,,,,,"Exact shares (da027df), synthesis 144,653 cells at 842 ps. Placement +17.8 ps, but the floorplan check failed the sequencer's ECO room: 53.9% of its 5 bins against 50%. The flow was stopped after placement. Record Exact shares: layout."
exact_pad6,da027df,groute,-0.0088,-0.0088,-0.0001,4,,,,"Six sites of ECO padding (trial outside the checkout, not committed). ECO room 29.6% of 13 bins; placement +19.9 ps; global route after repair -8.8 ps setup, -0.1 ps hold, 4 edges over by 4 tracks. Record Exact shares: layout."
exact_shares,ed23d16,final,0.0047,0.0,0.0083,2,0,28613,173827,"Five sites of ECO padding. ECO room 37.0% of 12 bins; placement +20.5 ps; clock trees -76.9 ps; global route after repair +2.9 ps (3 edges, 2 tracks; guides 3 edges, 2 tracks); router 0 violations at +4.4 ps; timing ECO 160 cells to +5.0 ps; final +4.7 ps setup at SS, +8.3 ps hold at FF, TNS 0, clock skew 98.6 ps at SS. Record Exact shares: layout."
