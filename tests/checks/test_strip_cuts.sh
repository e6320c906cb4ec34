#!/bin/bash
# Run from the repository root.
source tests/checks/expect.sh

tech=/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# SYNTHETIC TOP
# A strip 96 um wide below one partition, with its top at y 21 um: 50 free
# tracks on Metal3 and on Metal5, 67.5 usable at adjustments of 0.5 and 0.15.
# Every net joins a cell at x 10 um to one at x 85 um, so it crosses all four
# cuts. A memory over the cut at x 40 um may take the lower half of the strip
# on both layers.
cat > $work/cells.lef <<'LEF'
VERSION 5.8 ;
MACRO test_buf
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
  PIN A
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.1 1.0 0.3 1.4 ;
    END
  END A
  PIN CLK
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.6 1.0 0.8 1.4 ;
    END
  END CLK
END test_buf
MACRO test_memory
  CLASS BLOCK ;
  SIZE 20 BY 10.5 ;
  PIN D
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10 10.3 10.2 10.5 ;
    END
  END D
  OBS
    LAYER Metal3 ;
      RECT 0 0 20 10.5 ;
    LAYER Metal5 ;
      RECT 0 0 20 10.5 ;
  END
END test_memory
END LIBRARY
LEF
cat > $work/partition.lef <<'LEF'
VERSION 5.8 ;
MACRO test_partition
  CLASS BLOCK ;
  SIZE 96 BY 30 ;
  PIN P
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 48 0 48.2 0.7 ;
    END
  END P
  OBS
    LAYER Metal1 ;
      RECT 0 0 96 30 ;
    LAYER Metal3 ;
      RECT 0 0 96 30 ;
    LAYER Metal5 ;
      RECT 0 0 96 30 ;
  END
END test_partition
END LIBRARY
LEF

# top.py NETS [memory] [clock] [blockage] [straps] writes the DEF: NETS nets
# between the two columns, the memory at x 30 um, the last net on the cells'
# CLK pins, a Metal3 routing blockage from x 35 to 45 um over the strip, and
# three 2 um Metal5 supply straps along it at y 3, 9 and 15 um.
cat > $work/top.py <<'PYTHON'
import sys
nets = int(sys.argv[1])
memory = "memory" in sys.argv[2:]
clock = "clock" in sys.argv[2:]
blockage = "blockage" in sys.argv[2:]
straps = "straps" in sys.argv[2:]
components = ["- u_partition test_partition + FIXED ( 0 21000 ) N ;"]
if memory:
    components.append("- u_memory test_memory + FIXED ( 30000 0 ) N ;")
connections = []
for index in range(nets):
    y = 3780 * (index % 5)
    components.append("- west_%d test_buf + PLACED ( 10080 %d ) N ;" % (index, y))
    components.append("- east_%d test_buf + PLACED ( 85440 %d ) N ;" % (index, y))
    pin = "CLK" if clock and index == nets - 1 else "A"
    connections.append("- net_%d ( west_%d %s ) ( east_%d %s ) + USE SIGNAL ;" % (index, index, pin, index, pin))
print("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN test_top ;")
print("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 96000 51000 ) ;")
for row in range(5):
    print("ROW ROW_%d CoreSite 0 %d N DO 200 BY 1 STEP 480 0 ;" % (row, 3780 * row))
for layer in ("Metal1", "Metal3", "Metal5"):
    print("TRACKS Y 0 DO 121 STEP 420 LAYER %s ;" % layer)
print("COMPONENTS %d ;\n    %s\nEND COMPONENTS" % (len(components), "\n    ".join(components)))
print("PINS 0 ;\nEND PINS")
if blockage:
    print("BLOCKAGES 2 ;\n    - LAYER Metal3 RECT ( 35000 0 ) ( 45000 21000 ) ;")
    print("    - PLACEMENT RECT ( 0 0 ) ( 96000 21000 ) ;\nEND BLOCKAGES")
if straps:
    print("SPECIALNETS 1 ;\n    - VDD ( * VDD ) + USE POWER")
    print("      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 3000 ) ( 96000 3000 )")
    print("      NEW Metal5 2000 + SHAPE STRIPE ( 0 9000 ) ( 96000 9000 )")
    print("      NEW Metal5 2000 + SHAPE STRIPE ( 0 15000 ) ( 96000 15000 ) ;\nEND SPECIALNETS")
print("NETS %d ;\n    %s\nEND NETS\nEND DESIGN" % (len(connections), "\n    ".join(connections)))
PYTHON
python3 $work/top.py 60 > $work/over.def
python3 $work/top.py 40 clock > $work/under.def
python3 $work/top.py 40 memory > $work/memory.def
python3 $work/top.py 40 blockage > $work/blockage.def
python3 $work/top.py 40 straps > $work/straps.def
sed 's/test_buf + PLACED ( 85440 0 )/test_inverter + PLACED ( 85440 0 )/' $work/under.def > $work/unknown.def

cuts() {
  python3 scripts/strip_cuts.py "$1" --tech-lef $tech --lef $work/cells.lef --partition-lef $work/partition.lef \
    --adjustment Metal3=0.5 --adjustment Metal5=0.15 "${@:2}"
}

# CASES
expect "60 nets over 67.5 tracks" fail "^worst cut x 20.00 um: 60 nets \(0 clock\) on 67.5 usable tracks, ratio 0.89, .* 4 of 4 cuts over: FAIL" \
  cuts $work/over.def
expect "40 nets, one a clock" pass "^worst cut x 20.00 um: 40 nets \(1 clock\) on 67.5 usable tracks, ratio 0.59, .*: PASS" \
  cuts $work/under.def --csv $work/under.csv
expect_also "CSV written" "^ +40.00 +40 +1 +50 +50 +67.5 +0.59$"
if grep -q "^40.00,40,1,50,50,67.5,0.5926$" $work/under.csv; then
  echo "ok   CSV row of the cut at x 40 um"
else
  echo "BAD  CSV row of the cut at x 40 um"
  failures=$((failures + 1))
fi
expect "memory under the cut at x 40 um" fail "^worst cut x 40.00 um: 40 nets \(0 clock\) on 32.4 usable tracks, ratio 1.23, .* 1 of 4 cuts over: FAIL" \
  cuts $work/memory.def
expect "Metal3 blockage across the cut at x 40 um" fail "^worst cut x 40.00 um: 40 nets .* on 42.5 usable tracks, ratio 0.94, .* 1 of 4 cuts over: FAIL" \
  cuts $work/blockage.def
expect "Metal5 straps along the strip" pass "^worst cut x 20.00 um: 40 nets .* on 52.2 usable tracks, ratio 0.77, .*: PASS" \
  cuts $work/straps.def
expect_also "six tracks lost to each strap" "^ +20.00 +40 +0 +50 +32 +52.2 +0.77$"
expect "Metal1 counted in full" pass "^worst cut x 20.00 um: 60 nets .* on 117.5 usable tracks, ratio 0.51, .*: PASS" \
  cuts $work/over.def --share Metal1=1
expect "unknown master" fail "^strip_cuts.py: cannot run: .*test_inverter, which no LEF holds" \
  cuts $work/unknown.def
expect "missing DEF" fail "^strip_cuts.py: cannot run: $work/missing.def" \
  cuts $work/missing.def

# EXIT STATUS
for pair in over:1 under:0 unknown:2; do
  cuts $work/${pair%:*}.def > /dev/null 2>&1
  code=$?
  if [ $code -eq ${pair#*:} ]; then
    echo "ok   ${pair%:*}.def exits $code"
  else
    echo "BAD  ${pair%:*}.def exits $code, expected ${pair#*:}"
    failures=$((failures + 1))
  fi
done

finish
