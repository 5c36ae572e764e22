{
 "GPM_REVISION": "17"
}
