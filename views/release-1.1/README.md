# Release 1.1 views

These are the LEF abstract and the slow and fast Liberty models that `make
views` wrote for release 1.1 (run full-4), compressed by `gzip -n`. They are
kept as the reference that `make views-compare` checks a new release
against, and they are never rebuilt.
