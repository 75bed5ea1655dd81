# Bank arbiter handshake nets kept as they are
#
# The B0 ECO swaps the arbiter on the routed database and finds its requests and grants by these
# names, so the resizer may not buffer, remove or rename them. The fill row and bank also feed the
# fill engine's own logic and stay free. The ECO follows those back to their registers instead.

set arbiter_net_names {
  fill_request
  fill_grant
  u_page_cache.lookup_request
  u_page_cache.lookup_grant
  u_page_cache.lookup_bank[*]
  u_page_cache.lookup_row[*]
}

set arbiter_nets {}
foreach name $arbiter_net_names {
  set nets [get_nets -quiet $name]
  if {[llength $nets] == 0} {
    error "arbiter net $name not found"
  }
  lappend arbiter_nets {*}$nets
}
if {[llength $arbiter_nets] != 15} {
  error "expected 15 arbiter nets, found [llength $arbiter_nets]"
}

set_dont_touch $arbiter_nets
puts "Kept [llength $arbiter_nets] bank arbiter nets from the resizer"
