#!/usr/bin/env bash
# Antenna enable ECO on the frozen routed database
echo "antenna_eco.sh: not written yet"
exit 1
