#!/bin/sh
# Simulation models of the kit's cells at every threshold: cell_models.sh OUT
# The kit gives its combinational cells at RVT only, with specify blocks that nothing here
# uses. Sequential cells come from the project's own models, so that a netlist shifts
# without races.
set -e
out=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$out")"
{
    for vt in R L SL; do
        for group in AO INVBUF OA SIMPLE; do
            sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
                -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit"/asap7sc7p5t_${group}_RVT_TT_201020.v
        done
        for size in 1 2 3 4; do
            printf 'module SDFHx%s_ASAP7_75t_%s (output QN, input D, SE, SI, CLK);\n' $size $vt
            printf '    check_scan_flop model (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));\n'
            printf 'endmodule\n'
        done
        for size in 1 2 3; do
            printf 'module DFFHQNx%s_ASAP7_75t_%s (output QN, input D, CLK);\n' $size $vt
            printf "    check_scan_flop model (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));\n"
            printf 'endmodule\n'
        done
        for size in 1 2 3 4 5; do
            printf 'module ICGx%s_ASAP7_75t_%s (output GCLK, input ENA, SE, CLK);\n' $size $vt
            printf '    check_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n'
            printf 'endmodule\n'
        done
    done
} > "$out.tmp"
mv "$out.tmp" "$out"
