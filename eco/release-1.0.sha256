# Release 1.0's final database, DEF and GDS: run 22 (make signoff on 12a645e),
# the files that its sign-off judged and that its package holds. Every change
# to release 1.0 starts from this database (scripts/release_base.sh).
10b02f5c0656d8b24ccf4778d451d2401c8b0f6fb713e81ceeb1674860d28c23  final.odb
d73a7e3608c6c5704e581cbf9b5eaf70b02f55eecae41997aae94354e8f73b4b  final.def
a17244c48f0e44a3f44e42cf63f5b0c8e6ad88d4cc251708c117e1403eaea020  final.gds
