{
  "plusargs": [
    "+test=workload +revision=b",
    "+test=unicast +seed=1 +revision=b",
    "+test=multicast,lowfree +seed=2 +revision=b",
    "+test=drain,group_race +revision=b",
    "+test=registers,limit,arbiter,limit_stream +revision=b",
    "+test=core_reset +revision=b",
    "+test=mgmt_reset +revision=b",
    "+test=parity,freelist,parity_successor,parity_heads +link_fault_edge=17000 +revision=b",
    "+test=exhaust +revision=b",
    "+test=backtoback,low_order +revision=b",
    "+test=random +seed=3 +revision=b",
    "+test=groups +seed=4 +revision=b"
  ]
}
