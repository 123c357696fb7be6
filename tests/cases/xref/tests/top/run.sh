#!/usr/bin/env bash
# Top-level scenarios of the cross-reference case
scenarios=(
    "power_fail +frames=40"
)
