#!/bin/sh
set -e

if ! apt-cache show rumur >/dev/null 2>&1; then
    apt-get update
fi
apt-get install -y rumur
rumur --version
