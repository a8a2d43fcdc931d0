# Scan-enable settling on the reduced block

The reduced block (`vu_reduced`, 2,000 ps core period) ran through the stock
flow to the end in run `7085730b292b1335`, with the flow files of 78aa8c9 on
four threads. Signoff's timing check (`--only timing`) extracted its
parasitics into `build/signoff/reduced-timing/parasitics`, and
`flow/settle_timing.sh` timed `scan_en` to the SE pins in the settling mode
of `flow/vu_settle.sdc`. A controller cycle is 2,666.7 ps here, so that is
the setup window at a rising-edge flop or clock gate and the hold window at a
falling-edge flop.

`scan_en` reaches all 1,578 scan-flop SE pins and all 9 clock-gate SE pins,
and every one has a setup and a hold check from it at both corners. The
settling is met with a wide margin. The `scan_en` tree that the resize step
built has nine buffers in series to the worst pin, 732 ps at the slow
corner with the signoff parasitics:

     18666.67 21583.65 v input external delay
        38.71 21625.16 v scan_en_buffer935/Y (BUFx12_ASAP7_75t_R)
       ...
        97.21 22268.68 v load_slew956/Y (BUFx16f_ASAP7_75t_R)
        47.10 22315.78 v u_vu.u_core.out_data[9]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
     24000.00 24000.00   clock core_clk (rise edge)
                1767.04   slack (MET)

| database, parasitics | setup slow | hold slow | setup fast | hold fast |
|---|---|---|---|---|
| `6_final.odb`, signoff SPEF | 1,767.0 | 2,780.4 | 2,061.0 | 2,744.5 |
| `6_final.odb`, stored global route | 1,734.1 | 2,815.6 | 2,044.1 | 2,769.6 |
| `6_final.odb`, placement | 1,843.5 | 2,781.2 | 2,165.6 | 2,730.8 |
| `3_place.odb`, placement, ideal clocks | 1,909.8 | 2,852.7 | 2,197.1 | 2,767.4 |

Slacks are in ps. With the signoff parasitics the worst setup is at
`u_vu.u_core.out_data[9]$_DFFE_PP_/SE` and the worst hold at
`u_vu.u_cfg.status_sample[25]$_DFFE_NP_/SE` at both corners.

The windows were checked by hand with `report_checks` on the SPEF at the
slow corner. The rising-edge flop above has setup against the next rising
edge (1,767.0 ps) and hold against the rising edge before the launch
(5,845.4 ps, two controller cycles and the tree). The falling-edge flop has
setup against the next falling edge (4,961.6 ps) and hold against the
falling edge of the launch (2,780.4 ps). The clock gates
`u_vu.u_core.u_icg_execute` and `u_vu.u_mem.u_icg_response` have setup
against the rising edge (1,974.9 and 2,045.6 ps) and hold against the
rising edge before (5,772.9 and 5,721.2 ps).

The full block's baseline was timed afterwards, with its first-layout
chain and with the cluster tree (`runs/vu-baseline/third-freeze`). Not run
here: the tool's routed result, where a controller cycle is 2,000 ps and
`scan_en` drives 6,306 SE pins. The reduced block has no TP-FF, since the
tool did not run on it here.
